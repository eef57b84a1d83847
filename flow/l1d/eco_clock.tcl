# The tree's balance is set at the clock tree stage on placement
# estimates. After routing, the partitions' feeds and the top's tree came
# out up to 41 ps apart (the tag partition early, bank 3 late), which took
# the flat skew to 143 ps. Here the mean arrivals are read again from the
# extracted layout, and small delay buffers go in at the root of every
# side that is more than 10 ps early against the latest, one a round.
set eco_delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set eco_root [[$block findBTerm clk] getNet]

proc eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# the first cell of each side below the port's net: a partition's feed, or
# the registers' tree
set eco_sides {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  while {$net ne $eco_root} {
    set driver [eco_driver $net]
    set head [$driver getInst]
    set net [[$head findITerm A] getNet]
  }
  dict set eco_sides [$inst getName] [list $head [[$inst getMaster] getName]]
}
set heads [lmap side [dict values $eco_sides] {lindex $side 0}]
set tree {}
foreach iterm [$eco_root getITerms] {
  if {[$iterm getInst] ni $heads && ![$iterm isOutputSignal]} {
    lappend tree $iterm
  }
}

proc eco_internal_mean {master} {
  set file [lsearch -inline -glob $::env(PARTITION_CLOCKS) */${master}_final_slow.clock]
  set channel [open $file]
  set figures {}
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*[0-9.]+\s+[0-9.]+\s+[0-9.]+\s*$} $line]} {
      set figures $line
    }
  }
  close $channel
  if {[llength $figures] != 3} {
    error "eco: no clock arrivals in $file"
  }
  return [lindex $figures 1]
}

proc eco_means {sides} {
  set arrivals {}
  foreach pin [all_registers -clock clk -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] in {l1d_bank l1d_tag}} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival]} {
      lappend arrivals $arrival
    }
  }
  set means [dict create top [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]]
  dict for {name side} $sides {
    set pin [get_property [get_pins $name/clk] arrival_max_rise]
    dict set means $name [expr {$pin + [eco_internal_mean [lindex $side 1]]}]
  }
  return $means
}

proc eco_delay {loads} {
  set anchor [lindex $loads 0]
  lassign [$anchor getAvgXY] found x y
  set net [$anchor getNet]
  set index [llength [lsearch -all -glob [lmap inst [$::block getInsts] {$inst getName}] eco_clock_delay_*]]
  set inst [odb::dbInst_create $::block $::eco_delay_master eco_clock_delay_$index]
  set out [odb::dbNet_create $::block eco_clock_delay_net_$index]
  $out setSigType CLOCK
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $out
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $out
  }
  set core [$::block getCoreArea]
  set x [expr {min(max($x + [ord::microns_to_dbu 1], [$core xMin]), [$core xMax] - [$::eco_delay_master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$::eco_delay_master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return [$inst findITerm A]
}

# arrivals as the flat check reads them, without the constraints' derates,
# which the partitions' recorded arrivals do not carry
unset_timing_derate

# The top's own register tree, branch by branch. Routing can make one
# branch much slower than the tree builder's estimate: a 127 um hop in the
# west strip (clkbuf_1_1_0_clk to clkbuf_2_2_0_clk and clkbuf_2_3_0_clk)
# was routed over 260 um, and the 1,900 registers behind it came 65 ps after
# the rest, which alone spread the top's registers over 106 ps. A branch
# that carries at least 50 of the top's registers, and whose latest
# register comes more than 12 ps before the latest of a sibling branch,
# gets a small delay buffer at its input, one a round; the sides are then
# balanced against each other below.
proc eco_clock_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return $iterm
    }
  }
  return NULL
}

proc eco_branches {} {
  set latest {}
  set count {}
  foreach pin [all_registers -clock clk -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] in {l1d_bank l1d_tag}} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      continue
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    while {$net ne "NULL" && $net ne $::eco_root} {
      set driver [eco_driver $net]
      if {$driver eq "NULL"} {
        break
      }
      set inst [$driver getInst]
      set name [$inst getName]
      if {![dict exists $latest $name] || [dict get $latest $name] < $arrival} {
        dict set latest $name $arrival
      }
      dict incr count $name
      set input [eco_clock_input $inst]
      if {$input eq "NULL"} {
        break
      }
      set net [$input getNet]
    }
  }
  return [list $latest $count]
}

set branch_buffers 0
for {set round 0} {$round < 10} {incr round} {
  lassign [eco_branches] latest count
  set late {}
  dict for {name arrival} $latest {
    if {[dict get $count $name] < 50} {
      continue
    }
    set inst [$block findInst $name]
    set net [[eco_clock_input $inst] getNet]
    dict lappend late [$net getName] [list $name $arrival]
  }
  set added 0
  dict for {net children} $late {
    if {[llength $children] < 2} {
      continue
    }
    set target [tcl::mathfunc::max {*}[lmap child $children {lindex $child 1}]]
    foreach child $children {
      lassign $child name arrival
      if {$arrival < $target - 12} {
        puts [format "eco: branch %s latest %.1f ps, its sibling's %.1f" $name $arrival $target]
        eco_delay [list [eco_clock_input [$block findInst $name]]]
        incr added
      }
    }
  }
  incr branch_buffers $added
  if {!$added} {
    break
  }
}
puts "eco: $branch_buffers delay buffers in the top's register tree after $round rounds"
set means [eco_means $eco_sides]
set latest [tcl::mathfunc::max {*}[dict values $means]]
dict for {name mean} $means {
  puts [format "eco: clock of %s at %.1f ps on the mean, latest %.1f" $name $mean $latest]
}
for {set round 0} {$round < 8} {incr round} {
  set added 0
  dict for {name mean} $means {
    if {$mean >= $latest - 10} {
      continue
    }
    if {$name eq "top"} {
      set tree [list [eco_delay $tree]]
    } else {
      lassign [dict get $eco_sides $name] head master
      set input [eco_delay [list [$head findITerm A]]]
      dict set eco_sides $name [list [$input getInst] $master]
    }
    incr added
  }
  if {!$added} {
    break
  }
  set means [eco_means $eco_sides]
}
dict for {name mean} $means {
  puts [format "eco: clock of %s now at %.1f ps" $name $mean]
}
source $::env(RESULTS_DIR)/5_1_grt.sdc
