# Output ports whose driver the placer left far from the pin. The level
# above sees a partition's output only through the driver's tables in the
# partition's timing view, which hide the wire inside the partition, so
# its repair leaves that wire to the driver: the flat sign-off of the top
# then read slews up to 0.9 ns at the tag partition's grant, reload and
# scan outputs, whose drivers stood 100 to 240 um from their pins. Each
# output whose driver lies more than PORT_DRIVER_DISTANCE um from its pin
# gets its driver beside the pin: a buffer that drives the port alone is
# moved there, any other driver gets a new buffer there. The design repair
# that follows buffers the wire inside the partition up to that buffer.
# An output with less than PORT_DRIVER_SLACK ps of setup slack keeps its
# driver, since the extra stage cost st_ready 30 ps when it was moved.
set block [ord::get_db_block]
set limit [ord::microns_to_dbu $::env(PORT_DRIVER_DISTANCE)]
set core [$block getCoreArea]
set port_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set site_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc port_driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# a cell that only passes its one input on to this port's net
proc port_buffer_alone {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {![string match {BUFx*} [$master getName]] && ![string match {INVx*} [$master getName]]} {
    return 0
  }
  set net [$iterm getNet]
  return [expr {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 1}]
}

estimate_parasitics -placement
set slack_floor $::env(PORT_DRIVER_SLACK)
set moved 0
set added 0
set kept 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set driver [port_driver_of $net]
  if {$driver eq "NULL"} {
    continue
  }
  set pin [$bterm getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  lassign [$driver getAvgXY] found x y
  if {abs($x - $pin_x) + abs($y - $pin_y) <= $limit} {
    continue
  }
  set slack [get_property [get_ports [string map {[ \\[ ] \\]} [$bterm getName]]] slack_max]
  if {[string is double -strict $slack] && $slack < $slack_floor} {
    incr kept
    continue
  }
  if {[port_buffer_alone $driver]} {
    set inst [$driver getInst]
    incr moved
  } else {
    set inst [odb::dbInst_create $block $port_master port_driver_$added]
    set out [odb::dbNet_create $block port_driver_net_$added]
    $bterm disconnect
    $bterm connect $out
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $out
    incr added
  }
  # the nearest place inside the core, rounded to a row; legalization
  # takes it from there
  set width [[$inst getMaster] getWidth]
  set px [expr {min(max($pin_x, [$core xMin]), [$core xMax] - $width)}]
  set py [expr {min(max($pin_y, [$core yMin]), [$core yMax] - $site_height)}]
  set py [expr {[$core yMin] + (($py - [$core yMin]) / $site_height) * $site_height}]
  $inst setLocation $px $py
  $inst setPlacementStatus PLACED
}
puts "port drivers: $moved moved beside their pins, $added added, $kept kept for their slack, over $::env(PORT_DRIVER_DISTANCE) um"
global_connect
estimate_parasitics -placement
repair_design
