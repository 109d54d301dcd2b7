# A top SDC whose texel input is misspelt: the hand-off check must refuse it
create_clock -name core_clk -period 909 [get_ports {core_clk}]
set_input_delay 500 -clock [get_clocks {core_clk}] -max [get_ports {texel_dat[0]}]
