module power_window;
  timeunit 1ns;
  timeprecision 1ps;

  tsf_tb bench();

  string dump_file;
  real start_ns;
  real end_ns;

  // DUMP WINDOW
  initial begin
    if (!$value$plusargs("dump_file=%s", dump_file) ||
        !$value$plusargs("start_ns=%f", start_ns) ||
        !$value$plusargs("end_ns=%f", end_ns))
      $fatal(1, "power_window needs +dump_file, +start_ns and +end_ns");
    $dumpfile(dump_file);
    #(start_ns * 1ns);
    $dumpvars(0, bench.dut);
    #((end_ns - start_ns) * 1ns);
    $dumpoff;
  end
endmodule
