# Flat design across the hierarchy: Liberty, netlists, parasitics

proc fail {message} {
  puts "ERROR: $message"
  exit 1
}

foreach name {TIMING_LIBERTY TIMING_NETLISTS TIMING_TOP TIMING_PARTITIONS TIMING_SPEF TIMING_BOUNDARY_SPEF TIMING_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
file mkdir $::env(TIMING_OUT)
sta::set_thread_count [expr {[info exists ::env(TIMING_THREADS)] ? $::env(TIMING_THREADS) : 1}]

# libraries
# The standard cells come first, so that the session's units are theirs
# (ps and fF), as the constraints expect.
suppress_msg 1212
foreach library $::env(TIMING_LIBERTY) {
  if {![file readable $library]} {
    fail "no Liberty file $library"
  }
  read_liberty $library
}

# netlists
foreach netlist $::env(TIMING_NETLISTS) {
  if {![file readable $netlist]} {
    fail "no netlist $netlist"
  }
  read_verilog $netlist
}
if {![link_design -no_black_boxes $::env(TIMING_TOP)]} {
  fail "$::env(TIMING_TOP) does not link: a module or cell is missing"
}

# Every partition instance must resolve to the partition's gate-level module,
# not to a black box or a Liberty abstract. TIMING_PARTITIONS gives
# INSTANCE:MODULE.
set partition_module [dict create]
foreach entry $::env(TIMING_PARTITIONS) {
  lassign [split $entry :] instance_name module
  set instance [sta::find_instance $instance_name]
  if {$instance eq "NULL"} {
    fail "the top has no instance $instance_name"
  }
  if {[$instance is_leaf]} {
    fail "$instance_name is a leaf cell ([[$instance cell] name]), not a linked netlist"
  }
  if {[[$instance cell] name] ne $module} {
    fail "$instance_name is a [[$instance cell] name], not a $module"
  }
  set leaves 0
  set children [$instance child_iterator]
  while {[$children has_next]} {
    $children next
    incr leaves
  }
  $children finish
  if {$leaves == 0} {
    fail "$instance_name ($module) holds no cells"
  }
  dict set partition_module $instance_name $module
  puts "partition $instance_name: $module, $leaves instances"
}
set partition_instances [dict keys $partition_module]

# parasitics
# TIMING_SPEF gives MODULE=FILE for the top and for each partition module. A
# partition's file is read once for each of its instances, under that path.
set spef_of [dict create]
foreach entry $::env(TIMING_SPEF) {
  lassign [split $entry =] module file
  dict set spef_of $module $file
}

proc read_level_spef {module file path} {
  if {$file eq "" || ![file readable $file]} {
    fail "no SPEF for $module (\"$file\"); the flow wrote none for this level"
  }
  set header [open $file]
  set text [read $header 4096]
  close $header
  if {![regexp {\*DESIGN\s+"([^"]*)"} $text -> design]} {
    fail "$file has no *DESIGN line"
  }
  if {$design ne $module} {
    fail "$file holds parasitics of $design, not of $module"
  }

  if {$path eq ""} {
    set read [read_spef $file]
  } else {
    set read [read_spef -path $path $file]
  }
  if {$read == 0} {
    fail "read_spef failed on $file"
  }
}

proc read_all_spef {} {
  global spef_of partition_module
  if {![dict exists $spef_of $::env(TIMING_TOP)]} {
    fail "no SPEF named for $::env(TIMING_TOP)"
  }
  read_level_spef $::env(TIMING_TOP) [dict get $spef_of $::env(TIMING_TOP)] ""
  dict for {instance_name module} $partition_module {
    if {![dict exists $spef_of $module]} {
      fail "no SPEF named for $module ($instance_name)"
    }
    read_level_spef $module [dict get $spef_of $module] $instance_name
  }

  # The nets that cross into a partition, each joined across its pin by
  # flat_spef.py, replace what the levels gave them apart.
  read_level_spef $::env(TIMING_TOP) $::env(TIMING_BOUNDARY_SPEF) ""
}

read_all_spef

# Every driver with a load must carry parasitics from some level. Unused
# macro outputs have none, and need none.
report_parasitic_annotation -report_unannotated > $::env(TIMING_OUT)/annotation.rpt
set annotation [open $::env(TIMING_OUT)/annotation.rpt]
set annotation_text [read $annotation]
close $annotation
if {![regexp {Found \d+ unannotated drivers} $annotation_text]} {
  fail "report_parasitic_annotation gave no count; see $::env(TIMING_OUT)/annotation.rpt"
}

proc has_load {pin} {
  set net [$pin net]
  if {$net eq "NULL"} {
    return 0
  }
  set pins [$net connected_pin_iterator]
  set found 0
  while {[$pins has_next]} {
    set other [$pins next]
    if {$other ne $pin && [$other is_load]} {
      set found 1
      break
    }
  }
  $pins finish
  return $found
}

set unannotated {}
foreach line [split $annotation_text \n] {
  if {![regexp {^ (\S+)$} $line -> name]} {
    continue
  }
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || [has_load $pin]} {
    lappend unannotated $name
  }
}
if {[llength $unannotated] > 0} {
  fail "[llength $unannotated] loaded drivers lack parasitics (SPEF names that do not match the netlists?), first [lindex $unannotated 0]; see $::env(TIMING_OUT)/annotation.rpt"
}
puts "parasitics: every loaded driver annotated"
