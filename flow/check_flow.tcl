# Flow checks on a placed level: constraints, endpoints, macros and supplies
source [file dirname [info script]]/$::env(LEVEL)/setup.tcl
set failures 0
proc fail {message} {
  puts "FAIL: $message"
  incr ::failures
}

# Constraints: read_constraints stops on any name that matches nothing
if {[catch {load_stage place} message]} {
  fail "constraints: $message"
  exit 1
}

# Every endpoint constrained, and check_setup clean otherwise
check_setup -verbose > $report_dir/check_setup.rpt
set setup_report [string trim [exec cat $report_dir/check_setup.rpt]]
if {$setup_report ne ""} {
  fail "check_setup: [lindex [split $setup_report \n] 0] (see $report_dir/check_setup.rpt)"
}

# Macros: placed, fixed, inside the outline and below a north margin, on the manufacturing
# grid, overlapping nothing. Banks and partitions sit flush with the outline, in the core's inset.
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set north [expr {[$die yMax] - [$core yMax] > [ord::microns_to_dbu $core_end] ? [$core yMax] : [$die yMax]}]
set outline [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] $north]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend macros [list [$inst getName] $box]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro [$inst getName] is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$outline xMin] || [$box yMin] < [$outline yMin] || [$box xMax] > [$outline xMax] || [$box yMax] > [$outline yMax]} {
    fail "macro [$inst getName] lies outside the outline or in its north margin"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    fail "macro [$inst getName] is off the manufacturing grid"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    lassign [lindex $macros $i] name_a a
    lassign [lindex $macros $j] name_b b
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "macros $name_a and $name_b overlap"
    }
  }
}
if {[catch {check_placement -verbose -report_file_name $report_dir/check_placement.rpt} message]} {
  fail "check_placement: $message"
}

# Supplies: every supply pin on its net, each net one connected grid from its pins
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $report_dir/check_grid_$net.rpt} message]} {
    fail "check_power_grid $net: $message"
  }
}

if {$failures} {
  puts "check_flow $design: $failures failures"
  exit 1
}
puts "check_flow $design: PASS"
