# Elgafar-LPM top, scan shift mode

# clk_core
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

# pclk
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks pclk]
set_clock_uncertainty -hold 10 [get_clocks pclk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test controls
# Hold scan_en high so that every flop takes its scan input and the clock gates stay open.
set_case_analysis 1 [get_ports scan_en]
# Hold test_mode high so that the reset synchronizers pass the raw resets.
set_case_analysis 1 [get_ports test_mode]
# Hold both resets inactive, because the tester keeps them high while it shifts.
set_case_analysis 1 [get_ports rst_core_n]
set_case_analysis 1 [get_ports presetn]

# Ports, loads and budgets
source flow/sdc/elgafar_lpm_ports.sdc

# Scan ports
# Chains 0 to 4 are clocked by clk_core and chain 5 by pclk. Each side of a port takes 4 ns of the shift period.
set_input_delay {*}$core_outside -max 4000 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]}]
set_output_delay {*}$core_outside -max 4000 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]}]
set_input_delay {*}$apb_outside -max 4000 [get_ports {scan_in[5]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[5]}]
set_output_delay {*}$apb_outside -max 4000 [get_ports {scan_out[5]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[5]}]

# Clock-domain crossings
source flow/sdc/elgafar_lpm_crossings.sdc
