# Replica ports

# Port drivers
# The replica's timing views are written with sdc_without_drivers set, because a driver on the
# clock port would count into every arc of the view.
if {![info exists ::sdc_without_drivers] || !$::sdc_without_drivers} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}

# Output loads
set_load 5 [all_outputs]

# Budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

# Key link
# The top gives the parser 450 ps and spends up to 50 ps on each key wire.
set_input_delay {*}$outside -max 500 [get_ports {key_valid key_addr[*] key_tag[*]}]
set_input_delay {*}$outside -min 0 [get_ports {key_valid key_addr[*] key_tag[*]}]
set_output_delay {*}$outside -max 550 [get_ports key_ready]
set_output_delay {*}$outside -min 0 [get_ports key_ready]

# Results
# The parser takes results at 500 ps, and the top spends up to 50 ps on each result wire.
set_output_delay {*}$outside -max 550 [get_ports {result_valid result_tag[*] result_hit result_error result_next_hop[*]}]
set_output_delay {*}$outside -min 0 [get_ports {result_valid result_tag[*] result_hit result_error result_next_hop[*]}]

# Bubbles and reset
# Both come from the column register of the top's broadcast tree, which stands on the spine beside
# the replica and is clocked with the replica's registers. It takes 400 ps for its clock-to-output
# and the spine wire to the replica and its mirrored neighbour.
set_input_delay {*}$outside -max 400 [get_ports {bubble_valid bubble_target[*] bubble_row[*] bubble_data[*] rst_core_n}]
set_input_delay {*}$outside -min 0 [get_ports {bubble_valid bubble_target[*] bubble_row[*] bubble_data[*] rst_core_n}]

# Errors and init_done
# These go to the column register of the top's error return, on the spine beside the replica.
# The top takes 400 ps for the spine wire and the register's setup.
set_output_delay {*}$outside -max 400 [get_ports {err_corrected[*] err_uncorrected[*] err_target[*] err_row[*] err_dropped init_done}]
set_output_delay {*}$outside -min 0 [get_ports {err_corrected[*] err_uncorrected[*] err_target[*] err_row[*] err_dropped init_done}]
