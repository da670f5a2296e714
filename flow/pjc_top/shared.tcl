source flow/pjc_top/setup.tcl

# The shared stage scripts read the kit's Liberty only, so the partitions'
# models are read ahead of them. Both use ps and fF, so the SDC units stay.
read_partition_libraries
source flow/$::env(STAGE).tcl

if {$::env(STAGE) in {gplace place}} {
  report_regions $reports/$::env(STAGE)_regions.txt
}
