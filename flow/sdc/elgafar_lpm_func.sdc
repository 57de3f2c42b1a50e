# Elgafar-LPM top, functional mode

# clk_core
create_clock -name clk_core -period 1000 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

# pclk
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 300 [get_clocks pclk]
set_clock_uncertainty -hold 300 [get_clocks pclk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test controls
# Hold test_mode low so that the reset synchronizers drive the logic.
set_case_analysis 0 [get_ports test_mode]
# Hold scan_en low so that the clock gates follow their enables and the chains stay still.
set_case_analysis 0 [get_ports scan_en]

# Ports, loads and budgets
source flow/sdc/elgafar_lpm_ports.sdc

# Scan ports
# The chains are still in this mode, so their ports get a nominal 200 ps. Chains 0 to 4 are clocked by clk_core and
# chain 5 by pclk.
set_input_delay {*}$core_outside -max 200 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]}]
set_output_delay {*}$core_outside -max 200 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]}]
set_input_delay {*}$apb_outside -max 200 [get_ports {scan_in[5]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[5]}]
set_output_delay {*}$apb_outside -max 200 [get_ports {scan_out[5]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[5]}]

# Scan hops of chain 5
# With scan_en at 0 every scan flop (SDFHx*) takes D, so nothing that reaches an SI pin is captured in this mode. The
# timer still checks hold at SI through the cell's unconditional arc, which under the 300 ps pclk uncertainty put a
# run of delay cells on every hop of the pclk chain. The hold check is removed here for SI pins of pclk registers
# only, and from pclk registers only, so that scan_in[5] keeps the hold check of a clocked port. The shift mode times
# the same hops with its own 10 ps uncertainty.
# Synthesis runs before scan is put in, so the exception is made only where the SI pins exist.
set pclk_scan_inputs [get_pins -quiet -of_objects [all_registers -clock pclk -cells] -filter "name == SI"]
if {[llength $pclk_scan_inputs] > 0} {
  set_false_path -hold -from [all_registers -clock pclk -clock_pins] -to $pclk_scan_inputs
}

# Resets
# Each raw reset clears the first flop of its synchronizers at once, and two plain flops then take the assertion and
# the release into the clock, so the raw reset needs no more than a bound on its wire to those first flops.
set_max_delay -ignore_clock_latency 1000 -from [get_ports {rst_core_n presetn}] -to [get_pins {u_*_reset_*.held*/RESETN}]
set_false_path -hold -from [get_ports {rst_core_n presetn}] -to [get_pins {u_*_reset_*.held*/RESETN}]

# Clock-domain crossings
source flow/sdc/elgafar_lpm_crossings.sdc
