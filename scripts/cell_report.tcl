# the top's estimate includes about 7,000 cells of return queues; the final
# drop's tag partition has the specification's estimate with forwarding
set estimates {l1d_bank 20000 l1d_tag 20000 l1d 17000 l1d_tag_final 23500 l1d_final 17000}
# the sizing parameter aims at the estimate, so a level more than 25% over it fails
set tolerance 0.25

# standard cells, with SRAMs and partitions counted apart

# Cells are counted per module and kept modules are expanded by their
# instances, so a netlist with hierarchy counts the same as a flat one.
proc count_cells {netlist top} {
  set channel [open $netlist]
  set module {}
  set counts {}
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*module\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)} $line -> name]} {
      set module $name
      dict set counts $module {cells 0 registers 0 buffers 0 others {}}
      continue
    }
    if {![regexp {^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\($} $line -> master]} {
      continue
    }
    if {[string match *_ASAP7_75t_* $master]} {
      dict update counts $module entry {
        dict incr entry cells
        if {[regexp {^(DFF|SDF)} $master]} {
          dict incr entry registers
        } elseif {[regexp {^(BUF|HB|TIE)} $master]} {
          dict incr entry buffers
        }
      }
    } else {
      dict update counts $module entry {
        set others [dict get $entry others]
        dict incr others $master
        dict set entry others $others
      }
    }
  }
  close $channel
  if {![dict exists $counts $top]} {
    error "cells: no module $top in $netlist"
  }
  return [expand_cells $counts $top]
}

proc expand_cells {counts module} {
  set entry [dict get $counts $module]
  set cells [dict get $entry cells]
  set registers [dict get $entry registers]
  set buffers [dict get $entry buffers]
  set others {}
  dict for {master count} [dict get $entry others] {
    if {[dict exists $counts $master]} {
      lassign [expand_cells $counts $master] sub_cells sub_registers sub_buffers sub_others
      incr cells [expr {$count * $sub_cells}]
      incr registers [expr {$count * $sub_registers}]
      incr buffers [expr {$count * $sub_buffers}]
      dict for {name number} $sub_others {
        dict incr others $name [expr {$count * $number}]
      }
    } else {
      dict incr others $master $count
    }
  }
  return [list $cells $registers $buffers $others]
}

set failed 0
puts [format "%-14s %8s %8s %8s %9s %8s  %s" level cells flops buffers estimate ratio macros]
foreach pair $argv {
  lassign [split $pair =] level netlist
  regsub {_final$} $level {} module
  lassign [count_cells $netlist $module] cells registers buffers others
  set estimate [dict get $estimates $level]
  set ratio [expr {double($cells) / $estimate}]
  set macros [join [lmap {name count} $others {string cat $count x $name}] {, }]
  set verdict ""
  if {$ratio > 1.0 + $tolerance} {
    set verdict "  over the estimate"
    set failed 1
  }
  puts [format "%-14s %8d %8d %8d %9d %8.2f  %s%s" $level $cells $registers $buffers $estimate $ratio $macros $verdict]
}
exit $failed
