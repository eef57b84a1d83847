# Outline of each column of macros, as {x0 x1 y0 y1} in microns.
proc sram_columns {insts} {
  set columns {}
  foreach inst $insts {
    set box [$inst getBBox]
    set key "[$box xMin],[$box xMax]"
    set y0 [$box yMin]
    set y1 [$box yMax]
    if {[dict exists $columns $key]} {
      lassign [dict get $columns $key] y0_old y1_old
      set y0 [expr {min($y0, $y0_old)}]
      set y1 [expr {max($y1, $y1_old)}]
    }
    dict set columns $key [list $y0 $y1]
  }
  set result {}
  dict for {key span} $columns {
    lassign [split $key ,] x0 x1
    lassign $span y0 y1
    lappend result [list [microns $x0] [microns $x1] [microns $y0] [microns $y1]]
  }
  return [lsort -real -index 0 $result]
}

# Gap between the north and south rows of macros, from the lower row's
# highest top to the upper row's lowest bottom.
proc band_between_rows {columns} {
  set band_y0 {}
  set band_y1 {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    lassign [core_box] core_x0 core_y0 core_x1 core_y1
    set middle [expr {($core_y0 + $core_y1) / 2.0}]
    if {[microns [$box yMax]] <= $middle + 1e-6} {
      set top [microns [$box yMax]]
      if {$band_y0 eq {} || $top > $band_y0} {
        set band_y0 $top
      }
    } elseif {[microns [$box yMin]] >= $middle - 1e-6} {
      set bottom [microns [$box yMin]]
      if {$band_y1 eq {} || $bottom < $band_y1} {
        set band_y1 $bottom
      }
    }
  }
  if {$band_y0 eq {} || $band_y1 eq {} || $band_y1 <= $band_y0} {
    error "grid: no band between the rows of macros"
  }
  return [list $band_y0 $band_y1]
}

# Offset from the core's lower edge that puts one pair of straps
# (power, ground) in the middle of a band.
proc strap_offset_for_band {band_y0 band_y1 width spacing pitch} {
  lassign [core_box] core_x0 core_y0 core_x1 core_y1
  set pair [expr {2 * $width + $spacing}]
  if {$pair > $band_y1 - $band_y0} {
    error "grid: a strap pair of $pair um does not fit the band of [expr {$band_y1 - $band_y0}] um"
  }
  set bottom [expr {($band_y0 + $band_y1 - $pair) / 2.0 - $core_y0}]
  return [format %.3f [expr {fmod($bottom, $pitch)}]]
}

# Routing blockages on layer over each column but for the band; pdngen
# leaves its straps out of them, and pdn_check.tcl removes them again.
# Windows in kept (lists of y0 y1) stay open over the columns too.
proc block_layer_over_columns {layer_name columns band {kept {}}} {
  set block [ord::get_db_block]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  lassign $band band_y0 band_y1
  set open [lsort -real -index 0 [concat [list [list $band_y0 $band_y1]] $kept]]
  set ::pdn_blockages {}
  foreach column $columns {
    lassign $column x0 x1 y0 y1
    set from $y0
    foreach window [concat $open [list [list $y1 $y1]]] {
      lassign $window window_y0 window_y1
      set to [expr {min($window_y0, $y1)}]
      if {$to > $from} {
        lappend ::pdn_blockages [odb::dbObstruction_create $block $layer \
          [ord::microns_to_dbu $x0] [ord::microns_to_dbu $from] \
          [ord::microns_to_dbu $x1] [ord::microns_to_dbu $to]]
      }
      set from [expr {max($from, $window_y1)}]
    }
  }
}
