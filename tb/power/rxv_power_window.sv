// Activity dump over one window of a bench run, bound into rxv_tb

`timescale 1ns/1ps

module rxv_power_window;
  real   from_ns = -1.0;
  real   to_ns = -1.0;
  string dump_file = "";

  initial begin
    if ($value$plusargs("power_from_ns=%f", from_ns) && $value$plusargs("power_to_ns=%f", to_ns)
        && $value$plusargs("power_dump=%s", dump_file)) begin
      #(from_ns);
      $dumpfile(dump_file);
      $dumpvars(0, rxv_tb.dut);
      $display("POWER dump from %0.3f ns", $realtime);
      #(to_ns - from_ns);
      $dumpoff;
      $dumpflush;
      $display("POWER dump to %0.3f ns", $realtime);
    end
  end
endmodule

bind rxv_tb rxv_power_window power_window ();
