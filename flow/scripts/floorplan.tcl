# Slice outline from the synthesized area

# The core holds the cells after the scan swap and both SRAMs at the starting
# utilization u. With A that area and e the margin from die to core:
#
#   (w - 2e) (h - 2e) = A / u
#
# The slice's shape comes from the top, which stands the slices in two rows of
# four around the spine. Its outline is W = 4w + 3c + 2m wide and H = 2h + s + 2m
# tall (channel c, edge margin m, spine s), and W = r H with r = 1.4, so
#
#   w = (r / 2) h + (r s + 2m (r - 1) - 3c) / 4 = a h + b
#
# With c = 12, m = 10 and s = 40 um that is w = 0.7 h + 7 um. Substituting w
# gives a quadratic in h:
#
#   a h^2 + (b - 2e - 2ae) h - 2e (b - 2e) - A / u = 0
#
# The core is then rounded to the site and to pairs of rows, so that mirrored
# copies keep VDD and VSS rails in the same places.

source [file join [file dirname [info script]] scan_cells.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

# Areas after the swap
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if { [$master isBlock] } {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set scan_growth 0.0
foreach inst [registers] {
  set master [$inst getMaster]
  set twin [scan_twin [$master getName]]
  if { $twin == "" } {
    continue
  }
  set twin_master [$db findMaster $twin]
  set scan_growth [expr {$scan_growth + double([$twin_master getWidth] - [$master getWidth]) \
    * [$master getHeight] / $dbu / $dbu}]
}
set needed [expr {$cell_area + $scan_growth + $macro_area}]
set utilization [expr {$::env(SLICE_UTILIZATION) / 100.0}]
set core_target [expr {$needed / $utilization}]

# Shape from the top's aspect
set ratio $::env(TOP_ASPECT)
set a [expr {$ratio / 2.0}]
set b [expr {($ratio * $::env(TOP_SPINE) + 2.0 * $::env(TOP_EDGE_MARGIN) * ($ratio - 1.0) \
  - 3.0 * $::env(TOP_CHANNEL)) / 4.0}]
set e $::env(SLICE_CORE_MARGIN)
set linear [expr {$b - 2.0 * $e - 2.0 * $a * $e}]
set constant [expr {-2.0 * $e * ($b - 2.0 * $e) - $core_target}]
set height [expr {(-$linear + sqrt($linear * $linear - 4.0 * $a * $constant)) / (2.0 * $a)}]
set width [expr {$a * $height + $b}]

# Snap to sites and row pairs
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if { $site != "NULL" } {
    break
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_pair [expr {2.0 * [$site getHeight] / $dbu}]
set core_width [expr {round(($width - 2.0 * $e) / $site_width) * $site_width}]
set core_height [expr {round(($height - 2.0 * $e) / $row_pair) * $row_pair}]
set die_width [expr {$core_width + 2.0 * $e}]
set die_height [expr {$core_height + 2.0 * $e}]

# A frozen outline, when given, stands in place of the derived one, and later changes of the cell
# area then move the starting utilization instead
set derived [format "%.3f x %.3f um" $die_width $die_height]
if { [info exists ::env(SLICE_DIE)] && $::env(SLICE_DIE) != "" } {
  lassign $::env(SLICE_DIE) die_width die_height
  set core_width [expr {$die_width - 2.0 * $e}]
  set core_height [expr {$die_height - 2.0 * $e}]
}

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $e $e [expr {$e + $core_width}] \
  [expr {$e + $core_height}]]

# Record of the derivation
set top_width [expr {4.0 * $die_width + 3.0 * $::env(TOP_CHANNEL) + 2.0 * $::env(TOP_EDGE_MARGIN)}]
set top_height [expr {2.0 * $die_height + $::env(TOP_SPINE) + 2.0 * $::env(TOP_EDGE_MARGIN)}]
set report [open $::env(REPORTS_DIR)/outline.txt w]
puts $report [format "cells %.1f um2, scan growth %.1f um2, macros %.1f um2" \
  $cell_area $scan_growth $macro_area]
puts $report [format "core target %.1f um2 at %.0f%%, derived die %s" $core_target \
  $::env(SLICE_UTILIZATION) $derived]
puts $report [format "die %.3f x %.3f um, core %.3f x %.3f um (%.1f um2), utilization %.2f%%" \
  $die_width $die_height $core_width $core_height [expr {$core_width * $core_height}] \
  [expr {100.0 * $needed / ($core_width * $core_height)}]]
puts $report [format "top %.1f x %.1f um, aspect %.3f" $top_width $top_height \
  [expr {$top_width / $top_height}]]
close $report
puts "Slice outline: die $::env(DIE_AREA), core $::env(CORE_AREA)"
