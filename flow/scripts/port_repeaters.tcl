# Repeaters on long point-to-point port nets
#
# A port net that joins one cell pin to its port over more than limit_um
# (Manhattan, from pin centre to port centre) gets a chain of repeaters on
# the straight line between them, one every limit_um, so that no segment is
# longer than limit_um. The repair on the routed database works from wire
# load models for nets that have no extracted wires, so it does not see such
# a wire's length; the dematcher's scan_out, driven from the last register of
# its chain 395 um east of its port, read 394 ps of wire delay and a
# 1,182 ps transition before this step (runs/dm_dematcher/regroup.rst).
# The new cells are placed and left to detailed placement to legalize.
# With dry_run set, the nets are listed and nothing is changed.

proc port_repeaters_center {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc port_repeaters {limit_um master_name {dry_run 0}} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "port_repeaters: no master $master_name"
  }
  set limit [ord::microns_to_dbu $limit_um]
  set row [ord::microns_to_dbu 0.27]
  set added 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {CLOCK POWER GROUND}} {
      continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] != 1 || [llength [$net getBTerms]] != 1} {
      continue
    }
    set iterm [lindex $iterms 0]
    lassign [port_repeaters_center [$iterm getBBox]] ix iy
    lassign [port_repeaters_center [$bterm getBBox]] px py
    set length [expr {abs($px - $ix) + abs($py - $iy)}]
    if {$length <= $limit} {
      continue
    }
    set count [expr {int(ceil(double($length) / $limit)) - 1}]
    set direction [$bterm getIoType]
    puts [format "port_repeaters: %s %s, %.1f um, %d repeaters" \
      [$bterm getName] $direction [ord::dbu_to_microns $length] $count]
    if {$dry_run} {
      continue
    }
    # walk from the driver to the sink: for an output the cell pin drives,
    # for an input the port does
    if {$direction eq "OUTPUT"} {
      set from [list $ix $iy]
      set to [list $px $py]
    } else {
      set from [list $px $py]
      set to [list $ix $iy]
    }
    set sink_iterm [expr {$direction eq "OUTPUT" ? "" : $iterm}]
    if {$direction eq "OUTPUT"} {
      $bterm disconnect
    } else {
      $iterm disconnect
    }
    set driving $net
    for {set k 1} {$k <= $count} {incr k} {
      set x [expr {round([lindex $from 0] + ([lindex $to 0] - [lindex $from 0]) * double($k) / ($count + 1))}]
      set y [expr {round([lindex $from 1] + ([lindex $to 1] - [lindex $from 1]) * double($k) / ($count + 1))}]
      set y [expr {($y / $row) * $row}]
      set name "port_repeater_[$bterm getName]_$k"
      regsub -all {[\[\]]} $name _ name
      set inst [odb::dbInst_create $block $master $name]
      $inst setLocation [expr {$x - [$master getWidth] / 2}] $y
      $inst setPlacementStatus PLACED
      [$inst findITerm A] connect $driving
      set driving [odb::dbNet_create $block ${name}_out]
      [$inst findITerm Y] connect $driving
      incr added
    }
    if {$direction eq "OUTPUT"} {
      $bterm connect $driving
    } else {
      $sink_iterm connect $driving
    }
  }
  puts "port_repeaters: $added repeaters added"
  port_net_names
  return $added
}

# A port's name stays on the net that reaches the port. After a chain on an
# output, the chain's first net kept it, and the netlist writer then joined
# that net to the port, which closed a loop through the repeaters and gave
# scan_out two drivers (sign-off's structure, equiv and gatesim checks).
proc port_net_names {} {
  set block [ord::get_db_block]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    set name [$bterm getName]
    if {$net eq "NULL" || [$net getName] eq $name} {
      continue
    }
    set other [$block findNet $name]
    if {$other eq "NULL"} {
      continue
    }
    set inner [regsub -all {[\[\]]} "port_repeater_${name}_in" _]
    $other rename $inner
    $net rename $name
    puts "port_repeaters: net $name renamed $inner, and the port's net named $name"
  }
}
