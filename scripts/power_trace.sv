// SRAM access counts on the workload

`timescale 1ns/1ps

module power_trace_top;

  fofb_engine_tb bench ();

  localparam int MACROS = 8;
  localparam string NAMES [MACROS] = '{
    "u_coef_memory.gen_macro[0].u_sram.u_macro", "u_coef_memory.gen_macro[1].u_sram.u_macro",
    "u_coef_memory.gen_macro[2].u_sram.u_macro", "u_coef_memory.gen_macro[3].u_sram.u_macro",
    "u_coef_memory.gen_macro[4].u_sram.u_macro", "u_coef_memory.gen_macro[5].u_sram.u_macro",
    "u_orbit_arbiter.u_sram.u_macro", "u_state_arbiter.u_sram.u_macro"};

  // Tap each macro's clock and enables at its pins in the routed netlist
  wire       macro_clk [MACROS];
  wire [2:0] macro_state [MACROS];

  // The flat netlist names each macro by one escaped identifier, which no
  // loop can index, so a macro taps one instance at a time.
`define POWER_TRACE_TAP(index, instance) \
  assign macro_clk[index] = bench.dut.instance .A_CLK; \
  assign macro_state[index] = {bench.dut.instance .A_MEN, bench.dut.instance .A_WEN, bench.dut.instance .A_REN};

  `POWER_TRACE_TAP(0, \u_coef_memory.gen_macro[0].u_sram.u_macro )
  `POWER_TRACE_TAP(1, \u_coef_memory.gen_macro[1].u_sram.u_macro )
  `POWER_TRACE_TAP(2, \u_coef_memory.gen_macro[2].u_sram.u_macro )
  `POWER_TRACE_TAP(3, \u_coef_memory.gen_macro[3].u_sram.u_macro )
  `POWER_TRACE_TAP(4, \u_coef_memory.gen_macro[4].u_sram.u_macro )
  `POWER_TRACE_TAP(5, \u_coef_memory.gen_macro[5].u_sram.u_macro )
  `POWER_TRACE_TAP(6, \u_orbit_arbiter.u_sram.u_macro )
  `POWER_TRACE_TAP(7, \u_state_arbiter.u_sram.u_macro )

  // Count the state that each clock edge presents to the macro
  // The enables are taken at the falling edge, half a cycle after the
  // registers that drive them have switched, because a zero-delay netlist
  // changes them in the same instant as the rising edge.
  longint unsigned edges [MACROS];
  longint unsigned states [MACROS][8];

  for (genvar macro = 0; macro < MACROS; macro++) begin : gen_count
    always @(negedge macro_clk[macro]) begin
      if (!$isunknown(macro_state[macro])) begin
        edges[macro]++;
        states[macro][macro_state[macro]]++;
      end
    end
  end

  // Print the counts so far: label, time in ns, then one line a macro
  task automatic print_counts(string label);
    for (int macro = 0; macro < MACROS; macro++) begin
      $write("power_trace count %s %0.3f %s %0d", label, $realtime, NAMES[macro], edges[macro]);
      for (int state = 0; state < 8; state++) $write(" %0d", states[macro][state]);
      $write("\n");
    end
  endtask

  always @(posedge bench.sample_tick) print_counts("tick");

  final print_counts("end");

  // Dump the block's own nets over a window, then stop
  string vcd_file;
  real vcd_from_ns;
  real vcd_to_ns;

  initial begin
    if ($value$plusargs("power_vcd=%s", vcd_file)) begin
      if (!$value$plusargs("power_from_ns=%f", vcd_from_ns) || !$value$plusargs("power_to_ns=%f", vcd_to_ns)) begin
        $display("power_trace error: +power_vcd needs +power_from_ns and +power_to_ns");
        $finish;
      end
      #(vcd_from_ns);
      $dumpfile(vcd_file);
      $dumpvars(1, bench.dut);
      #(vcd_to_ns - vcd_from_ns);
      $dumpflush;
      $display("power_trace vcd %0.3f %0.3f", vcd_from_ns, $realtime);
      $finish;
    end
  end

endmodule
