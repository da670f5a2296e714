source flow/pjc_top/setup.tcl

read_libraries
read_partition_libraries
read_db $build/2_floorplan.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The strips and channels get the partitions' own rails and M5 and M6
# straps. M7 straps run over the whole die, partitions included, and are
# the top's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 10.8 -offset 2.0 \
  -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen would set the V6 cuts 34 nm apart where the rules want 45.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}

# PARTITION GRID
# Each partition's M6 supply pins meet the M7 straps above them.
# The halo is where the core grid stops. Partitions stand on the 2.16 um
# row step and the cells' halo is 1.08 um, so a halo of 1.08 um ended the
# M5 straps exactly on the rail of each channel's first and last row, which
# then got no via: in run 12 the first row of the estimator's channel fell
# from 0.6900 V to 0.6832 V over 25 um, 2.41% at its clock buffer. At 0.9 um
# above and below a partition, those rails lie inside the straps' reach.
define_pdn_grid -name partitions -voltage_domains CORE -macro \
  -cells $partitions -halo {1.08 0.9 1.08 0.9}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.08 0.08}

pdngen

# CHECKS
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
source flow/pjc_top/rails.tcl
check_rail_straps

read_constraints
write_stage_reports pdn

write_db $build/3_pdn.odb
