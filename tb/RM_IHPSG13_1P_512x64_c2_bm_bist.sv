`timescale 1ns / 1ps

// Icarus takes no assignment to a package's variable, so the gate-level benches that run on it, which
// never set the flag, leave the check out.
`ifndef SRAM_MODEL_NO_RESET_CHECK
// State that a bench gives every macro model. core_reset is set for each clock edge at which the
// synchronized core reset has held the block's registers clear for the whole cycle before it, where
// the interface specification (section Resets) has the partitions, the pixel path and BIST idle.
// A bench that never sets it judges nothing by it. errors counts every rule that a model finds
// broken, the access rule around A_BIST_EN included, and the bench's verdict reads it: the models
// print their findings instead of calling $error, which would stop a Verilator run before the verdict.
package bf_sram_model_state;
  bit    core_reset = 0;
  int      errors = 0;
  int      bist_accesses [string];
  string   first_error;
  realtime first_error_time;
endpackage
`endif

module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);

  localparam logic [8:0]  FAULT_ADDRESS = 9'h0a5;
  localparam logic [63:0] FAULT_BIT = 64'h0000_0000_0002_0000;

  logic [63:0] memory [512];
  logic [63:0] read_data;
  logic [63:0] stuck [512];
  logic [63:0] stuck_low [512];
  string       fault_scope = "";
  string       fault_low_scope = "";
  real         period_ns = 8.333;
  realtime     enable_change_time = -1.0e9;
  realtime     last_access_time = -1.0e9;

  assign A_DOUT = read_data;

  // a broken rule: counted for the bench's verdict where the bench keeps the state, else $error
  function automatic void rule_broken(string message);
`ifndef SRAM_MODEL_NO_RESET_CHECK
    bf_sram_model_state::errors++;
    if (bf_sram_model_state::errors == 1) begin
      bf_sram_model_state::first_error = message;
      bf_sram_model_state::first_error_time = $realtime;
    end
    if (bf_sram_model_state::errors <= 40)
      $display("ERROR %0t: %s", $realtime, message);
`else
    $error("%s", message);
`endif
  endfunction

  function automatic bit inside_scope(string path, string scope);
    if (scope.len() == 0)
      return 0;
    for (int start = 0; start + scope.len() <= path.len(); start++)
      if (path.substr(start, start + scope.len() - 1) == scope)
        return 1;
    return 0;
  endfunction

  // random contents at power-up
  // +sram_fault=SCOPE gives every macro whose instance path contains SCOPE one bit stuck at 1,
  // +sram_fault_low=SCOPE one bit stuck at 0
  initial begin
    for (int word = 0; word < 512; word++) begin
      memory[word] = {$urandom, $urandom};
      stuck[word] = 0;
      stuck_low[word] = 0;
    end
    read_data = {$urandom, $urandom};
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("sram_fault=%s", fault_scope));
    void'($value$plusargs("sram_fault_low=%s", fault_low_scope));
    if (inside_scope($sformatf("%m"), fault_scope))
      stuck[FAULT_ADDRESS] = FAULT_BIT;
    if (inside_scope($sformatf("%m"), fault_low_scope))
      stuck_low[FAULT_ADDRESS] = FAULT_BIT;
  end

  // functional port
  always @(posedge A_CLK) begin
    if (!A_BIST_EN && A_MEN && A_WEN) begin
      memory[A_ADDR] <= ((memory[A_ADDR] & ~A_BM) | (A_DIN & A_BM) | stuck[A_ADDR]) & ~stuck_low[A_ADDR];
      if (A_REN)
        read_data <= ((memory[A_ADDR] & ~A_BM) | (A_DIN & A_BM) | stuck[A_ADDR]) & ~stuck_low[A_ADDR];
    end else if (!A_BIST_EN && A_MEN && A_REN) begin
      read_data <= (memory[A_ADDR] | stuck[A_ADDR]) & ~stuck_low[A_ADDR];
    end
  end

  // instance path without the escapes of a netlist's flattened names
  string escaped_path;
  string plain_path = "";

  initial begin
    escaped_path = $sformatf("%m");
    for (int index = 0; index < escaped_path.len(); index++)
      if (escaped_path[index] != "\\" && escaped_path[index] != " ")
        plain_path = {plain_path, escaped_path.substr(index, index)};
  end

  // bist port
  // every access is counted by instance path, so that a bench can tell that each macro took a run
  always @(posedge A_BIST_CLK) begin
`ifndef SRAM_MODEL_NO_RESET_CHECK
    if (A_BIST_EN && A_BIST_MEN && $realtime >= 16 * period_ns)
      bf_sram_model_state::bist_accesses[plain_path]++;
`endif
    if (A_BIST_EN && A_BIST_MEN && A_BIST_WEN) begin
      memory[A_BIST_ADDR] <= ((memory[A_BIST_ADDR] & ~A_BIST_BM) | (A_BIST_DIN & A_BIST_BM) | stuck[A_BIST_ADDR]) & ~stuck_low[A_BIST_ADDR];
      if (A_BIST_REN)
        read_data <= ((memory[A_BIST_ADDR] & ~A_BIST_BM) | (A_BIST_DIN & A_BIST_BM) | stuck[A_BIST_ADDR]) & ~stuck_low[A_BIST_ADDR];
    end else if (A_BIST_EN && A_BIST_MEN && A_BIST_REN) begin
      read_data <= (memory[A_BIST_ADDR] | stuck[A_BIST_ADDR]) & ~stuck_low[A_BIST_ADDR];
    end
  end

  // no access in the cycle before or after an A_BIST_EN edge
  // the rule is checked in time rather than in edges of one clock pin, because either clock
  // pin can be stopped by a gate. an access at an edge up to half a period before the change
  // is the cycle before, and one up to one and a half periods after it is the cycle after.
  // nothing is judged in the first 16 cycles, because registers hold random values
  // until the core reset has acted.
  always @(A_BIST_EN) begin
    enable_change_time = $realtime;
    if (!($realtime < 16 * period_ns || $realtime - last_access_time > 0.5 * period_ns))
      rule_broken($sformatf("%m: access at %0.3f ns, in the cycle before A_BIST_EN changed to %0d at %0.3f ns",
                            last_access_time, A_BIST_EN, $realtime));
  end

  always @(posedge A_CLK or posedge A_BIST_CLK) begin
    if (A_MEN || A_BIST_MEN) begin
`ifndef SRAM_MODEL_NO_RESET_CHECK
      if (bf_sram_model_state::core_reset)
        rule_broken($sformatf("%m: access at %0.3f ns (A_MEN %0d A_BIST_MEN %0d), while the core reset holds the block idle",
                              $realtime, A_MEN, A_BIST_MEN));
`endif
      last_access_time = $realtime;
      if (!($realtime < 16 * period_ns || $realtime - enable_change_time > 1.5 * period_ns))
        rule_broken($sformatf("%m: access at %0.3f ns, in the cycle after A_BIST_EN changed at %0.3f ns",
                              $realtime, enable_change_time));
    end
  end

endmodule
