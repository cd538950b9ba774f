# Bad input for the flat timing report: port budgets without the reference register that
# the top's SDC takes from the mean clock arrival, so the report must refuse it.
create_clock -name clk -period 943 [get_ports clk]
create_clock -name hclk -period 2500 [get_ports hclk]
set_propagated_clock [all_clocks]
set_input_delay -clock clk -max 470 [get_ports axi_* -filter "direction == input"]
set_output_delay -clock clk -max 470 [get_ports axi_* -filter "direction == output"]
