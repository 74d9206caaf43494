# Clock slew repair on a routed database
# repair_design leaves clock nets alone, so a clock net whose sinks see a
# slow transition keeps it. This procedure upsizes the driver of each such
# net (clock buffer, inverter or clock gate) to the next drive strength of
# the same cell family and threshold voltage, in place. The legalizer and
# the ECO route that follow take care of any overlap and of the wires of the
# changed pins.
# A net whose driver is already the strongest of its family, where the wire
# sets the slew, is split instead: a copy of the driver, on the same input
# nets and so at the same tree level, takes the half of the sinks on the far
# side of the median across the net's longer extent, and sits at their
# centroid. The sinks keep their tree depth, so the skew changes only by the
# shorter wires.
#
# The sign-off judges clock slew at the typical corner (at most 60 ps); the
# repair session has the slow and fast corners only, so the limit used here
# is a slow-corner figure, CLOCK_SLEW_REPAIR_PS (62 ps unless set). On the
# lane's routed leaf nets the slow-corner slew was 1.07 times the typical one
# (68.0 ps against the sign-off's 63.73 ps on the same pin), since the wire
# sets it, so 62 ps at the slow corner stands for about 58 ps at the typical.

# ps per unit of the session's time figures, judged from the clock period
# (1.015 ns): the kit's Liberty works in ps, a session may report in ns
proc clock_slew_ps_per_unit {} {
  set period [get_property [lindex [all_clocks] 0] period]
  if {$period > 10.0} {
    return 1.0
  }
  return 1000.0
}

proc clock_slew_pin_ps { pin scale } {
  if {[catch {get_property $pin slew_max} value] || ![string is double -strict $value]} {
    error "clock slew repair: no slew on [get_full_name $pin]: $value"
  }
  return [expr {$value * $scale}]
}

# the next stronger master of the same family: the name has the form
# <family>x<drive><suffix>_ASAP7_75t_<vt>
proc clock_slew_next_master { master_name dont_use } {
  if {![regexp {^([A-Za-z0-9]+?)x(\d+)(f?)_(ASAP7_75t_[A-Z]+)$} $master_name -> family drive suffix tail]} {
    return ""
  }
  set best ""
  set best_drive 1e9
  foreach cell [get_lib_cells "*/${family}x*_${tail}"] {
    set name [get_name $cell]
    if {![regexp "^${family}x(\\d+)(f?)_${tail}\$" $name -> d s]} {
      continue
    }
    set banned 0
    foreach pattern $dont_use {
      if {[string match $pattern $name]} {
        set banned 1
      }
    }
    if {$banned} {
      continue
    }
    if {$d > $drive && $d < $best_drive} {
      set best $name
      set best_drive $d
    }
  }
  return $best
}

proc clock_slew_repair { limit_ps dont_use {passes 3} {dry_run 0} } {
  set block [ord::get_db_block]
  set scale [clock_slew_ps_per_unit]
  set total 0
  # A split net and its copy keep the wire of the whole net in the session's
  # parasitics until the ECO route, so each is split once at most.
  set split_nets [dict create]
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set changed 0
    set worst 0.0
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK"} {
        continue
      }
      set driver ""
      set net_worst 0.0
      foreach iterm [$net getITerms] {
        set pin [sta::find_pin [$iterm getName]]
        if {$pin eq "NULL" || $pin eq ""} {
          error "clock slew repair: no timing pin for [$iterm getName]"
        }
        if {[$iterm isOutputSignal]} {
          set driver $iterm
          continue
        }
        set slew [clock_slew_pin_ps $pin $scale]
        if {$slew > $net_worst} {
          set net_worst $slew
        }
      }
      if {$net_worst > $worst} {
        set worst $net_worst
      }
      if {$net_worst <= $limit_ps || $driver eq ""} {
        continue
      }
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      set next [clock_slew_next_master $master $dont_use]
      if {$next eq ""} {
        if {[dict exists $split_nets [$net getName]]} {
          continue
        }
        dict set split_nets [$net getName] 1
        set sink_count [llength [lsearch -all -inline -not [lmap iterm [$net getITerms] {$iterm isInputSignal}] 0]]
        if {$sink_count < 2} {
          puts "clock slew repair: [$net getName] at [format %.1f $net_worst] ps, [$inst getName] ($master) drives one sink and is left as it is"
          continue
        }
        if {$dry_run} {
          puts "clock slew repair: [$net getName] at [format %.1f $net_worst] ps, [$inst getName] ($master) would be split"
        } else {
          dict set split_nets [[clock_slew_split $block $net $driver] getName] 1
        }
        incr changed
        continue
      }
      puts "clock slew repair: [$net getName] at [format %.1f $net_worst] ps, [$inst getName] $master -> $next"
      incr changed
      if {!$dry_run} {
        replace_cell [sta::find_instance [$inst getName]] $next
      }
    }
    puts "clock slew repair pass $pass: worst clock sink slew [format %.1f $worst] ps (limit $limit_ps ps at the slow corner), $changed drivers upsized"
    incr total $changed
    if {$changed == 0 || $dry_run} {
      break
    }
  }
  return $total
}

proc clock_slew_split { block net driver } {
  set inst [$driver getInst]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {$iterm ne $driver && [$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] ok x y
      if {!$ok} {
        lassign [[$iterm getInst] getLocation] x y
      }
      lappend sinks [list $iterm $x $y]
    }
  }
  if {[llength $sinks] < 2} {
    error "clock slew repair: [$net getName] has [llength $sinks] sinks and cannot be split"
  }
  set xs [lmap s $sinks {lindex $s 1}]
  set ys [lmap s $sinks {lindex $s 2}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$dx >= $dy ? 1 : 2}]
  # the half away from the driver moves to the copy
  lassign [$inst getLocation] ix iy
  set sorted [lsort -real -index $axis $sinks]
  set half [expr {[llength $sorted] / 2}]
  set low [lrange $sorted 0 [expr {$half - 1}]]
  set high [lrange $sorted $half end]
  set mid [lindex [lindex $sorted $half] $axis]
  set at [expr {$axis == 1 ? $ix : $iy}]
  set moved [expr {$at < $mid ? $high : $low}]

  set n [llength [$block getInsts]]
  set name "clkslew_split_$n"
  while {[$block findInst $name] ne "NULL"} {
    incr n
    set name "clkslew_split_$n"
  }
  set copy [odb::dbInst_create $block [$inst getMaster] $name]
  set new_net [odb::dbNet_create $block "${name}_net"]
  $new_net setSigType CLOCK
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
    }
  }
  [$copy findITerm [[$driver getMTerm] getName]] connect $new_net
  set sx 0.0
  set sy 0.0
  foreach s $moved {
    set iterm [lindex $s 0]
    $iterm disconnect
    $iterm connect $new_net
    set sx [expr {$sx + [lindex $s 1]}]
    set sy [expr {$sy + [lindex $s 2]}]
  }
  set cx [expr {int($sx / [llength $moved])}]
  set cy [expr {int($sy / [llength $moved])}]
  $copy setLocation $cx $cy
  $copy setPlacementStatus PLACED
  puts "clock slew repair: [$net getName] split, $name ([[$inst getMaster] getName]) takes [llength $moved] of [llength $sinks] sinks at ([expr {$cx / 1000.0}], [expr {$cy / 1000.0}]) um"
  return $new_net
}

# A split copy of a buffer that the clock port drives goes beside that
# buffer. Placed at its sinks' centroid, the dematcher's root copy hung 48 um
# of wire on the clock port, which the constraints drive from a BUFx4, and
# the pin read 78.7 ps of slew at SS on the global route.
proc clock_slew_port_splits {} {
  set block [ord::get_db_block]
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match clkslew_split_* [$inst getName]]} {
      continue
    }
    set input [[$inst findITerm A] getNet]
    if {$input eq "NULL" || [llength [$input getBTerms]] == 0} {
      continue
    }
    set neighbour ""
    foreach iterm [$input getITerms] {
      if {[$iterm getInst] ne $inst && [$iterm isInputSignal]} {
        set neighbour [$iterm getInst]
        break
      }
    }
    if {$neighbour eq ""} {
      continue
    }
    lassign [$neighbour getLocation] x y
    $inst setLocation [expr {$x + [[$neighbour getMaster] getWidth]}] $y
    $inst setPlacementStatus PLACED
    puts "clock slew repair: [$inst getName] moved beside [$neighbour getName] on the port net [$input getName]"
    incr moved
  }
  return $moved
}
