set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set corner 2.0
set middle [expr {$die_width / 2}]

# PILOT WINDOW
# The top's pilot selector sits at the north end of its west strip, beside
# this edge.
spread_pins [concat pw_valid pw_sob pw_commit [port_names pw_mask*] [port_names pw_data*]] \
  west $corner [expr {$die_height - $corner}]

# REGISTERS AND STEP
spread_pins [concat step reg_valid reg_write [port_names reg_addr*] [port_names reg_wdata*] \
  reg_rvalid [port_names reg_rdata*]] north $corner 32.0

# ESTIMATE
spread_pins [concat [port_names {estimate\[*}] estimate_valid] north [expr {$middle - 6}] [expr {$middle + 6}]

# SLOPE
# These face the slope pins of the slices, in the same range.
spread_pins [port_names slope*] south [expr {$middle - 6}] [expr {$middle + 6}]

# CLOCK, RESET AND SCAN
spread_pins [concat [port_names scan_in*] srst_n clk scan_en [port_names scan_out*]] \
  south [expr {$middle + 8}] [expr {$middle + 18}]
