# ----------------------------------------------------------------------------
# table_array.tcl  Configuration table flops placed as a fixed array
# ----------------------------------------------------------------------------

# Each table flop joins two nets that run along its entry (the entry's gated
# clock and its read select) and two that run along its bit (the write bus
# and the read port's OR tree). Global placement orders the flops by bit, so
# each of the 72 gated clock trees spanned the whole table and global routing
# overflowed there once the tree was built (run P8). The flops are therefore
# fixed in an array before global placement: entry e takes a band of five
# cell rows, four of them with 32 bits each, and bit b sits in column b mod
# 32. Entry nets then run along their band. Each group of eight entries
# (smg_entry_group) has its own read selection, so its OR trees stay within
# the group's 40 rows and only the OR of the nine groups runs up a column.
# The free row and the column pitch leave room for the read gates.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set entries        72
set bits           128
set columns        32
set flop_rows      [expr {$bits / $columns}]
set rows_per_entry [expr {$flop_rows + 1}]
set pitch          [expr {round(27.60 * $dbu)}]
set margin         [expr {round(20.0 * $dbu)}]

# Table flops by entry and bit, eight entries to a group
set flops [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^u_regs/g_group\\?\[([0-9]+)\\?\]\.u_group/entries\\?\[([0-9]+)\\?\]} [$inst getName] -> group index]} {
    dict set flops [expr {$group * 1024 + $index}] $inst
  }
}
if {[dict size $flops] != $entries * $bits} {
  utl::error FLW 101 "Found [dict size $flops] configuration table flops, expected [expr {$entries * $bits}]"
}

# Rows from the south-east corner of the core
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set array_x0   [expr {[$core xMax] - $margin - $columns * $pitch}]
set rows [list]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= [$core yMin] + $margin && [$box xMin] <= $array_x0 && [$box xMax] >= [$core xMax] - $margin} {
    lappend rows [list [$box yMin] $row]
  }
}
set rows [lsort -integer -index 0 $rows]
if {[llength $rows] < $entries * $rows_per_entry} {
  utl::error FLW 102 "Only [llength $rows] rows fit the table array, [expr {$entries * $rows_per_entry}] needed"
}

# Well taps in each of those rows
set taps [dict create]
foreach inst [$block getInsts] {
  if {![string match *tapvpwrvgnd* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  dict lappend taps [$box yMin] [list [$box xMin] [$box xMax]]
}

proc clear_of_taps {x width spans} {
  foreach span $spans {
    if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
      return 0
    }
  }
  return 1
}

# Array
set placed 0
for {set entry 0} {$entry < $entries} {incr entry} {
  for {set bit 0} {$bit < $bits} {incr bit} {
    set inst  [dict get $flops [expr {$entry * $bits + $bit}]]
    set width [[$inst getMaster] getWidth]
    lassign [lindex $rows [expr {$entry * $rows_per_entry + $bit / $columns}]] y row
    set origin_x [lindex [$row getOrigin] 0]
    set x [expr {$array_x0 + ($bit % $columns) * $pitch}]
    set x [expr {$origin_x + (($x - $origin_x) / $site_width) * $site_width}]
    set spans {}
    if {[dict exists $taps $y]} {
      set spans [dict get $taps $y]
    }
    while {![clear_of_taps $x $width $spans]} {
      incr x $site_width
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    incr placed
  }
}
utl::report "Placed $placed configuration table flops in a $entries x $bits array at\
  ([format %.1f [expr {double($array_x0) / $dbu}]], [format %.1f [expr {double([lindex $rows 0 0]) / $dbu}]]) um"
