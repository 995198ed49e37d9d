# asynchronous inputs of the functional modes
# The zero input delay of each only gives its bound a clock to start from.
set_input_delay 0 -clock clk [get_ports {pm_sleep_req rst_n}]
set_input_delay 0 -clock reg_clk [get_ports reg_rst_n]

# power manager
# pm_sleep_req has no clock and enters through u_power.u_request_sync, so its
# wire to the first stage is bounded to one clk period with no hold check
set_max_delay $clk_period -ignore_clock_latency -from [get_ports pm_sleep_req]
set_false_path -hold -from [get_ports pm_sleep_req]

# resets
# rst_n and reg_rst_n assert asynchronously and are released through
# bioko_reset_sync, so their wires to the synchronizers are bounded to one
# period of the clock they reset, with no removal check
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay $reg_clk_period -ignore_clock_latency -from [get_ports reg_rst_n]
set_false_path -hold -from [get_ports reg_rst_n]
