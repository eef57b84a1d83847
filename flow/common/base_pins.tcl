# Every signal pin of a final-drop level back where the base layout has
# it. place_pins orders the pins inside each span by their connections,
# which the final netlist changes.
source [file join [file dirname [info script]] pin_util.tcl]

proc base_pin_places {def} {
  set channel [open $def]
  set text [read $channel]
  close $channel
  if {![regexp {\nUNITS DISTANCE MICRONS (\d+) ;} $text -> units]} {
    error "pins: no UNITS line in $def"
  }
  if {![regexp {\nPINS (\d+) ;(.*?)\nEND PINS} $text -> count body]} {
    error "pins: no PINS section in $def"
  }
  set places {}
  set read 0
  foreach statement [split $body ";"] {
    set statement [string trim $statement]
    if {$statement eq ""} {
      continue
    }
    incr read
    if {[string match "*+ SPECIAL*" $statement]} {
      continue
    }
    if {![regexp {^- (\S+) \+ NET} $statement -> name]} {
      error "pins: unread pin in $def: [string range $statement 0 80]"
    }
    set shapes [regexp -all -inline {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $statement]
    if {[llength $shapes] != 6} {
      error "pins: $name has [expr {[llength $shapes] / 6}] shapes in $def, one expected"
    }
    lassign $shapes -> layer x0 y0 x1 y1
    if {![regexp {\+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)} $statement -> x y orientation]} {
      error "pins: $name is not placed in $def"
    }
    if {$orientation ne "N"} {
      error "pins: $name is placed $orientation in $def, N expected"
    }
    dict set places $name [list $layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}] $units]
  }
  if {$read != $count} {
    error "pins: $read pins read in $def, which counts $count"
  }
  return $places
}

set places [base_pin_places $::env(BASE_LAYOUT_DEF)]
set kept 0
set added {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  if {![dict exists $places $name]} {
    lappend added $name
    continue
  }
  # the shape itself, since place_pin centres a pin and widens one of an
  # odd number of database units
  lassign [dict get $places $name] layer x0 y0 x1 y1 units
  set scale [expr {[[ord::get_db_tech] getDbUnitsPerMicron] / $units}]
  if {$scale * $units != [[ord::get_db_tech] getDbUnitsPerMicron]} {
    error "pins: $::env(BASE_LAYOUT_DEF) counts $units units a micron, the layout [[ord::get_db_tech] getDbUnitsPerMicron]"
  }
  lassign [lmap value [list $x0 $y0 $x1 $y1] {expr {$value * $scale}}] x0 y0 x1 y1
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] $x0 $y0 $x1 $y1
  $bpin setPlacementStatus FIRM
  dict unset places $name
  incr kept
}
if {[dict size $places]} {
  error "pins: [dict size $places] pins of the base layout are not ports here: [lrange [dict keys $places] 0 9]"
}
fix_all_pins
puts "pins: $kept pins where the base layout has them, [llength $added] added: [lrange $added 0 9]"
