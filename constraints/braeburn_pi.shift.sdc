create_clock -name core_clk -period 5000.0 [get_ports core_clk]
create_clock -name host_clk -period 5000.0 [get_ports host_clk]

source [file join [file dirname [info script]] braeburn_pi.common.sdc]

# every port gets 40% of the shift period
set shift_budget [expr {0.4 * 5000.0}]
set host_outside [at_mean_arrival host_clk]
set core_outside [at_mean_arrival core_clk]

# host_clk ports
set host_inputs [concat [get_ports cpl_* -filter "direction == input"] [get_ports $host_scan_inputs]]
set host_outputs [concat [get_ports cpl_ready] [get_ports $host_scan_outputs]]
set_input_delay {*}$host_outside -max $shift_budget $host_inputs
set_input_delay {*}$host_outside -min 0 $host_inputs
set_output_delay {*}$host_outside -max $shift_budget $host_outputs
set_output_delay {*}$host_outside -min 0 $host_outputs

# core_clk ports
set core_inputs [concat [get_ports {cmd_* tag_*} -filter "direction == input"] [get_ports $core_scan_inputs]]
set core_outputs [concat [get_ports {cmd_ready tag_ready vrd_* sts_*}] [get_ports $core_scan_outputs]]
set_input_delay {*}$core_outside -max $shift_budget $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max $shift_budget $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# scan_en is left free in this mode, so that its tree is timed to every scan enable pin within a shift cycle.
# It also reaches the host_clk chains, and is given a second delay against that clock for them.
set_input_delay {*}$host_outside -max $shift_budget -add_delay [get_ports scan_en]
set_input_delay {*}$host_outside -min 0 -add_delay [get_ports scan_en]
