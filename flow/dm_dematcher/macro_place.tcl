# Dematcher macro placement
source $::env(PARTITION_SCRIPTS)/partition_util.tcl

lassign [partition_core_edges] core_left core_bottom core_right core_top

# table copies
# Each copy is two macros facing each other across a channel that holds the
# copy's row register and its twelve ranking engines, so every engine sees
# both halves of the row within about 25 um. Copy A starts after the drain
# at the west end, and copy B ends at the east edge below the RX pins.
# The read data leaves on the lowest 12 um of each memory's pin edge. With
# the memories flipped to bring it in at the top, the global route's
# overflow at its tenth extra pass doubled (1,893 against 841), so they
# stay upright.
set engine_channel 45.0
set copy_a_left 50.0

proc place_table_copy { rams left bottom channel } {
  lassign $rams west_ram east_ram
  lassign [partition_master_size $west_ram] ram_width ram_height
  place_macro -macro_name [$west_ram getName] \
    -location [list $left $bottom] -orientation MY
  place_macro -macro_name [$east_ram getName] \
    -location [list [expr {$left + $ram_width + $channel}] $bottom] -orientation R0
  return [expr {2 * $ram_width + $channel}]
}

set copy_a {}
set copy_b {}
foreach ram [partition_instances_of fakeram7_64x256] {
  if {[string match *u_rows_a* [$ram getName]]} {
    lappend copy_a $ram
  } else {
    lappend copy_b $ram
  }
}

set copy_width [place_table_copy $copy_a $copy_a_left $core_bottom $engine_channel]
place_table_copy $copy_b [expr {$core_right - $copy_width}] $core_bottom $engine_channel

# word buffers
# Both sit near the west edge with their pins facing the drain logic, one
# on the south edge and one on the north edge. They are staggered in x
# because two of them are taller than the core.
lassign [partition_instances_of fakeregfile_64x64] south_buffer north_buffer
lassign [partition_master_size $south_buffer] buffer_width buffer_height
set south_left [expr {$core_left + 12.0}]
set north_left [expr {$south_left + $buffer_width + 10.0}]
place_macro -macro_name [$south_buffer getName] \
  -location [list $south_left $core_bottom] -orientation MY
place_macro -macro_name [$north_buffer getName] \
  -location [list $north_left [partition_row_below [expr {$core_top - $buffer_height}]]] -orientation MY

# routing room above copy A
# The strip above copy A's east macro carries its read data round to the
# engines east of it, and overflowed at global route with cells in it. A
# soft placement blockage keeps logic out of the strip. A hard one would also
# cover the well taps in its rows, which detailed placement then rejects.
set east_ram [lindex $copy_a 1]
set east_box [$east_ram getBBox]
set strip [odb::dbBlockage_create [ord::get_db_block] [$east_box xMin] [$east_box yMax] \
  [$east_box xMax] [ord::microns_to_dbu $core_top]]
$strip setSoft

# engine fences
# Each copy's row register and the engines that read it are fenced to the
# copy's own span, so the 510-bit row stays inside the copy. Left free, the
# placer pulled copy B's engines 50 to 130 um west towards the drain, and
# the row crossed the die at the top of its fanout. The fences are
# inclusive, so clock, repair and free logic can still use them.
proc fence_copy { name left right prefixes } {
  lassign [partition_core_edges] core_left core_bottom core_right core_top
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [ord::microns_to_dbu $left] [ord::microns_to_dbu $core_bottom] \
    [ord::microns_to_dbu $right] [ord::microns_to_dbu $core_top]
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    set inst_name [$inst getName]
    foreach prefix $prefixes {
      if {[string first $prefix $inst_name] == 0} {
        $group addInst $inst
        incr count
        break
      }
    }
  }
  puts "fence $name: $count instances from [format %.1f $left] to [format %.1f $right] um"
}

set labels 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^g_label\\?\[(\d+)\\?\]} [$inst getName] -> label]} {
    set labels [expr {max($labels, $label + 1)}]
  }
}
set members_a {u_rows_a/}
set members_b {u_rows_b/}
for {set label 0} {$label < $labels} {incr label} {
  if {$label < $labels / 2} {
    lappend members_a "g_label\\\[$label\\\]."
  } else {
    lappend members_b "g_label\\\[$label\\\]."
  }
}
fence_copy copy_a $copy_a_left [expr {$copy_a_left + $copy_width}] $members_a
fence_copy copy_b [expr {$core_right - $copy_width}] $core_right $members_b
