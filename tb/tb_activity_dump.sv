`timescale 1ns / 1ps

module tb_activity_dump;

  tb_svendborg_aoi bench ();

  initial begin
    string path;
    if (!$value$plusargs("dump=%s", path)) begin
      path = "activity.vcd";
    end
    $dumpfile(path);
    $dumpvars(0, bench.dut);
  end

endmodule

// The scope of $dumpvars is not honoured in Verilator, so these rules keep the
// dump to the chip. The memory watch that the bench binds into the macros is
// left out.
`ifdef VERILATOR
`verilator_config
tracing_off -scope "tb_activity_dump*"
tracing_on -scope "tb_activity_dump.bench.dut*"
tracing_off -scope "*.u_shift_watch*"
`endif
