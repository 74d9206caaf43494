# Clock arrival at every register and memory clock pin, flat across the hierarchy

source [file join [file dirname [info script]] flat_load.tcl]
source [file join [file dirname [info script]] flat_constraints.tcl]
source [file join [file dirname [info script]] clock_edges.tcl]

proc group_of {name} {
  foreach instance_name $::partition_instances {
    if {[string match $instance_name/* $name]} {
      return $instance_name
    }
  }
  return top
}

# sinks
# Registers come from the timer. Memory clock pins are named by cell and pin,
# because a write clock launches nothing and would not count as a register.
set sinks [dict create]
foreach pin [all_registers -clock_pins] {
  set edge [active_edge [lindex [$pin vertices] 0]]
  if {$edge ne ""} {
    dict set sinks [get_full_name $pin] [list register $edge]
  }
}
set memory_pins 0
foreach entry $::env(TIMING_MEMORY_CLOCKS) {
  lassign [split $entry /] cell_name pin_name
  foreach instance [get_cells -hierarchical -quiet -filter "ref_name == $cell_name" *] {
    set pin [sta::find_pin [get_full_name $instance]/$pin_name]
    if {$pin eq "NULL"} {
      fail "[get_full_name $instance] ($cell_name) has no pin $pin_name"
    }
    dict set sinks [get_full_name $pin] [list memory rise]
    incr memory_pins
  }
}
if {$memory_pins == 0} {
  fail "no memory clock pin found among $::env(TIMING_MEMORY_CLOCKS)"
}

# arrivals
# The timer searches on demand, and a slack query starts the search.
sta::worst_slack_cmd max
set table [open $::env(TIMING_OUT)/arrivals.tsv w]
puts $table "clock\tgroup\tkind\tpin\tarrival_ps\tearly_ps\tlate_ps"
set unclocked {}
dict for {name sink} $sinks {
  lassign $sink kind edge
  set pin [sta::find_pin $name]
  set times [arrivals [lindex [$pin vertices] 0] $edge]
  if {[dict size $times] == 0} {
    if {[sta::pin_sim_logic_value $pin] ni {0 1}} {
      lappend unclocked $name
    }
    continue
  }
  dict for {clock time} $times {
    if {![dict exists $time early] || ![dict exists $time late]} {
      fail "$name has only one side of the arrival of $clock"
    }
    set early [dict get $time early]
    set late [dict get $time late]
    set middle [expr {($early + $late) / 2.0}]
    puts $table [format "%s\t%s\t%s\t%s\t%.2f\t%.2f\t%.2f" $clock [group_of $name] $kind $name $middle $early $late]
  }
}
close $table

set report [open $::env(TIMING_OUT)/unclocked.txt w]
puts $report [join $unclocked \n]
close $report
puts "[dict size $sinks] clock sinks ($memory_pins memory pins), [llength $unclocked] unclocked, written to $::env(TIMING_OUT)/arrivals.tsv"
