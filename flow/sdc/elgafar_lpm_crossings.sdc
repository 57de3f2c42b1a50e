# Elgafar-LPM top clock-domain crossings

# Command FIFO words
# An entry is read only after the write pointer that covers it has passed two clk_core flops, so it has been still for
# two cycles when the root register takes it. One clk_core period bounds the wire.
set_max_delay -ignore_clock_latency 1000 -from [get_pins {u_fifo.g_entry*.stored*/CLK}] -to [get_pins {u_broadcast.root_word*/D}]
set_false_path -hold -from [get_pins {u_fifo.g_entry*.stored*/CLK}] -to [get_pins {u_broadcast.root_word*/D}]

# Gray pointers
# Bits of a Gray pointer must arrive within one clk_core period of each other, so that the receiving side sees either
# the old pointer or the new one.
set_max_delay -ignore_clock_latency 1000 -from [get_pins {u_fifo.write_gray*/CLK}] -to [get_pins {u_fifo.u_write_gray_sync.capture*/D}]
set_false_path -hold -from [get_pins {u_fifo.write_gray*/CLK}] -to [get_pins {u_fifo.u_write_gray_sync.capture*/D}]
set_max_delay -ignore_clock_latency 1000 -from [get_pins {u_fifo.read_gray*/CLK}] -to [get_pins {u_fifo.u_read_gray_sync.capture*/D}]
set_false_path -hold -from [get_pins {u_fifo.read_gray*/CLK}] -to [get_pins {u_fifo.u_read_gray_sync.capture*/D}]

# Synchronizer inputs
# Single bits into two-flop synchronizers, each bounded to one clk_core period.
set_max_delay -ignore_clock_latency 1000 -from [get_pins {u_fifo.write_clearing*/CLK}] -to [get_pins {u_fifo.u_clearing_sync.capture*/D}]
set_false_path -hold -from [get_pins {u_fifo.write_clearing*/CLK}] -to [get_pins {u_fifo.u_clearing_sync.capture*/D}]
set_max_delay -ignore_clock_latency 1000 -from [get_pins {u_sender.ready*/CLK}] -to [get_pins {u_apb.u_init_done_sync.capture*/D}]
set_false_path -hold -from [get_pins {u_sender.ready*/CLK}] -to [get_pins {u_apb.u_init_done_sync.capture*/D}]
set_max_delay -ignore_clock_latency 1000 -from [get_pins {u_mirror.request*/CLK}] -to [get_pins {u_mirror.u_request_sync.capture*/D}]
set_false_path -hold -from [get_pins {u_mirror.request*/CLK}] -to [get_pins {u_mirror.u_request_sync.capture*/D}]
set_max_delay -ignore_clock_latency 1000 -from [get_pins {u_mirror.acknowledge*/CLK}] -to [get_pins {u_mirror.u_acknowledge_sync.capture*/D}]
set_false_path -hold -from [get_pins {u_mirror.acknowledge*/CLK}] -to [get_pins {u_mirror.u_acknowledge_sync.capture*/D}]
set_max_delay -ignore_clock_latency 1000 -from [get_pins {u_mirror.rearm_toggle*/CLK}] -to [get_pins {u_mirror.u_rearm_sync.capture*/D}]
set_false_path -hold -from [get_pins {u_mirror.rearm_toggle*/CLK}] -to [get_pins {u_mirror.u_rearm_sync.capture*/D}]

# Mirror words
# The held copy stays still from its request until pclk has taken it, which is at least one pclk period after the
# request has passed the synchronizer. One clk_core period bounds the wire and leaves that margin untouched.
set_max_delay -ignore_clock_latency 1000 -from [get_pins {u_mirror.held_*/CLK}] -to [get_clocks pclk]
set_false_path -hold -from [get_pins {u_mirror.held_*/CLK}] -to [get_clocks pclk]
