set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set corner 2.0
set middle [expr {$die_width / 2}]

# STREAM
# Bits run south to north on both edges in the order of the top's buses.
spread_pins [concat in_valid in_sob [port_names in_data*]] west $corner [expr {$die_height - $corner}]
spread_pins [concat out_valid out_sob [port_names out_data*]] east $corner [expr {$die_height - $corner}]

# SLOPE
# The estimator's slope pins face these across the slices, in the same range.
spread_pins [port_names slope*] north [expr {$middle - 6}] [expr {$middle + 6}]

# CLOCK, RESET AND SCAN
spread_pins [concat [port_names scan_in*] [port_names slice_id*] srst_n clk scan_en [port_names scan_out*]] \
  south [expr {$middle - 6}] [expr {$middle + 6}]
