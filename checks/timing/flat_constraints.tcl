# The mode's constraints, read as sign-off reads them

foreach name {TIMING_SDC SIGNOFF_MODE SIGNOFF_CORNER SIGNOFF_ROLE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set ::SIGNOFF_MODE $::env(SIGNOFF_MODE)
set ::SIGNOFF_CORNER $::env(SIGNOFF_CORNER)
set ::SIGNOFF_ROLE $::env(SIGNOFF_ROLE)
set ::clock_tree_built 1

# Sign-off times the top with its partitions as macros, so the port budgets
# count from the mean arrival at the top's own registers. While the SDC is
# read, the partitions' registers are kept out of that mean.
rename ::sta::all_registers ::sta::all_registers_flat
proc ::sta::all_registers {args} {
  set found {}
  foreach object [::sta::all_registers_flat {*}$args] {
    set name [get_full_name $object]
    set inside 0
    foreach instance_name $::partition_instances {
      if {[string match $instance_name/* $name]} {
        set inside 1
        break
      }
    }
    if {!$inside} {
      lappend found $object
    }
  }
  return $found
}

set here [pwd]
cd $::env(TIMING_ROOT)
foreach sdc $::env(TIMING_SDC) {
  if {![file readable $sdc]} {
    fail "no constraints file $sdc"
  }
  if {[catch {uplevel #0 [list source $sdc]} message]} {
    fail "$sdc: $message"
  }
}
cd $here
rename ::sta::all_registers {}
rename ::sta::all_registers_flat ::sta::all_registers

foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# A load set by the SDC reaches a net's reduced model only once the
# parasitics are read again.
read_all_spef
