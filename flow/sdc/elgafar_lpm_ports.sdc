# Elgafar-LPM top ports

# Port drivers
# Timing views are written with sdc_without_drivers set, because a driver on a clock port would count into every arc
# of the view.
if {![info exists ::sdc_without_drivers] || !$::sdc_without_drivers} {
  set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports {clk_core pclk}]
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
}

# Output loads
set_load 5 [all_outputs]

# Budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set apb_outside [at_mean_arrival pclk]

# Key links
# The parser uses 450 ps of the cycle, and the replicas take the keys at 500 ps.
set_input_delay {*}$core_outside -max 450 [get_ports {key*_valid key*_addr[*] key*_tag[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {key*_valid key*_addr[*] key*_tag[*]}]
set_output_delay {*}$core_outside -max 500 [get_ports {key*_ready}]
set_output_delay {*}$core_outside -min 0 [get_ports {key*_ready}]

# Results
set_output_delay {*}$core_outside -max 500 [get_ports {result*_valid result*_tag[*] result*_hit result*_error result*_next_hop[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {result*_valid result*_tag[*] result*_hit result*_error result*_next_hop[*]}]

# APB
set_input_delay {*}$apb_outside -max 4000 [get_ports {paddr[*] psel penable pwrite pwdata[*]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {paddr[*] psel penable pwrite pwdata[*]}]
set_output_delay {*}$apb_outside -max 4000 [get_ports {prdata[*] pready pslverr irq}]
set_output_delay {*}$apb_outside -min 0 [get_ports {prdata[*] pready pslverr irq}]
