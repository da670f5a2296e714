set base $::env(CHECKPOINT)

# DESIGN
set file [open $base.lefs]
foreach line [split [string trim [read $file]] \n] {
  read_lef {*}$line
}
close $file
read_def $base.def

set block [ord::get_db_block]
set tech [ord::get_db_tech]

# EXTRAS
proc inst_dont_touch {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  $inst setDoNotTouch 1
}

proc net_dont_touch {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "no net $name"
  }
  $net setDoNotTouch 1
}

proc guides {name guides} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "no net $name"
  }
  foreach guide $guides {
    lassign $guide layer via x1 y1 x2 y2 congested jumper term
    set via_layer [expr {$via eq "-" ? "NULL" : [$::tech findLayer $via]}]
    set created [odb::dbGuide_create $net [$::tech findLayer $layer] $via_layer \
      [odb::new_Rect $x1 $y1 $x2 $y2] $congested]
    $created setIsJumper $jumper
    $created setIsConnectedToTerm $term
  }
}

proc global_connect {name region inst_pattern pin_pattern} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "no net $name"
  }
  if {$region eq "-"} {
    set region NULL
  } else {
    set region [$::block findRegion $region]
  }
  odb::dbGlobalConnect_create $net $region $inst_pattern $pin_pattern
}

proc net_wild_connected {name} {
  [$::block findNet $name] setWildConnected
}

proc layer_rc {name resistance capacitance edge_capacitance} {
  set layer [$::tech findLayer $name]
  $layer setResistance $resistance
  $layer setCapacitance $capacitance
  $layer setEdgeCapacitance $edge_capacitance
}

proc int_property {name value} {
  odb::dbIntProperty_create $::block $name $value
}

source $base.extras

write_db $base.odb
