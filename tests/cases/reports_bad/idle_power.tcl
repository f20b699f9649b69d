# The slice clock left running through the idle window, as a clock gate
# held open would leave it.
if {[llength [get_clocks -quiet clk]] == 0} {
  create_clock -name clk -period 1111 [get_ports clk]
}
