source [file join [file dirname [info script]] platform.tcl]

read_db $build_dir/2_1_scan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# cell and macro area
set macro_area 0.0
set cell_area 0.0
set macro_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macro_count
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# The outline holds the macros and the routed cells at 53% utilization. The
# routed cells are estimated from synthesis with the growth of release 1.1
# (8,780.0 um2 synthesized, 10,329.2 um2 routed with taps, fill left out):
# 8,421.1 um2 synthesized give 9,906.9 um2, which with 6,086.1 um2 of macros
# need a core of 30,175.5 um2. The die, which is the outline in the abstract,
# is exactly 1.5 times wider than tall, and the core inside its margin is on
# the row and site grid, so the row count is even and the site count is 7.5
# times the rows plus 40. The nearest such core has 522 rows of 3,955 sites:
# core 213.570 x 140.940 um, die 217.890 x 145.260 um.
set core_width 213.570
set core_height 140.940
set core_area [expr {$core_width * $core_height}]

puts [format "macros: %d, %.1f um2" $macro_count $macro_area]
puts [format "cells: %d, %.1f um2" [expr {[llength [$block getInsts]] - $macro_count}] $cell_area]
puts [format "core: %.3f x %.3f um, %.1f um2" $core_width $core_height $core_area]
puts [format "utilization before the clock tree and repair: %.1f%%" \
  [expr {100 * ($macro_area + $cell_area) / $core_area}]]

# outline
set margin 2.16
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$core_width + $margin}] [expr {$core_height + $margin}]]
source $platform_dir/openRoad/make_tracks.tcl

write_db $build_dir/2_2_outline.odb
