# Dematcher macro placement
source $::env(PARTITION_SCRIPTS)/partition_util.tcl

lassign [partition_core_edges] core_left core_bottom core_right core_top

# table copies
# Each copy is two macros facing each other across a channel that holds the
# copy's row register and its twelve ranking engines, so every engine sees
# both halves of the row within about 25 um. Copy A starts after the drain
# at the west end, and copy B ends at the east edge below the RX pins.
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
