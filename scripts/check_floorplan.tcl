# Holds a placed level and the flow's settings to the floorplan and scan
# targets of the floorplan document. Runs in the flow's environment on the
# database after global placement; any miss fails the run.

source $::env(SCRIPTS_DIR)/load.tcl
set flow_common [file join [file dirname [info script]] .. flow common]
source $flow_common/check_util.tcl
source $flow_common/scan_util.tcl
source $flow_common/outline.tcl
load_design 3_3_place_gp.odb 2_floorplan.sdc

set design $::env(DESIGN_NAME)
set block [ord::get_db_block]

# targets by level
set targets {
  l1d_bank {
    utilization {0.50 1.10}
    top_layer M6 supply_layer M6 chains {0 7}
    macros {
      {u_sub\d\W+u_data0\W+u_ram$} MY
      {u_sub\d\W+u_data1\W+u_ram$} R180
      {u_sub\d\W+u_data2\W+u_ram$} R0
      {u_sub\d\W+u_data3\W+u_ram$} MX
      {u_sub\d\W+u_check[01]\W+u_ram$} R0
      {u_sub\d\W+u_check[23]\W+u_ram$} MY
    }
    m6_free {u_sub(\d)\W+u_data(\d)\W+u_ram$}
    pins {
      left {res0_* res1_* st_data_w* st_be_w* clk rst_n scan_* inj_* err_*}
      right {rl_* cr_* gnt_* lk0_* lk1_* st_data_e* st_be_e*}
    }
  }
  l1d_tag {
    utilization {0.45 1.10}
    top_layer M6 supply_layer M6 chains {0 7}
    macros {
      {u_copy\d_way\d\W+u_ram$} R0
    }
    m6_free {u_copy(\d)_way(\d)\W+u_ram$}
    pins {
      left {ld0_* ld1_* st_* lk0_* lk1_* rl1* rl2* cr1* cr2* fwd_* ln_* clk rst_n scan_* init_done
            way_disable* inj_* lose* fill_dropped fill_orphan}
      left+top {rl0* cr0*}
      left+bottom {rl3* cr3*}
      left+top+bottom {gnt_*}
      right {fill_valid fill_ready fill_addr* fill_half fill_last fill_state* fill_poison fill_data* co_*}
    }
  }
  l1d {
    top_layer M7 supply_layer M9 chains {40 47}
    macros {
      {^u_bank\d$} R0
      {^u_tag$} R0
    }
    pins {
      left {clk rst_n ld0_* ld1_* st_* ln_*}
      top {pclk presetn apb_*}
      bottom {scan_*}
      right {fill_valid fill_ready fill_addr* fill_half fill_last fill_state* fill_poison fill_data* co_*}
    }
    channels 12.0
  }
}
set target [dict get $targets $design]

# routing layers and supply pins of the flow's settings
if {$::env(MAX_ROUTING_LAYER) ne [dict get $target top_layer]} {
  check_fail "routing reaches $::env(MAX_ROUTING_LAYER), the floorplan allows [dict get $target top_layer]"
}
if {$::env(MIN_ROUTING_LAYER) ne "M2"} {
  check_fail "routing starts at $::env(MIN_ROUTING_LAYER), not M2"
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  set layers {}
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict set layers [[$box getTechLayer] getName] 1
      }
    }
  }
  if {[dict keys $layers] ne [list [dict get $target supply_layer]]} {
    check_fail "supply pins of [$net getName] on {[dict keys $layers]}, not [dict get $target supply_layer]"
  }
}

# macros: legal, and turned so that their pins face the logic
check_macros_legal
dict for {pattern orient} [dict get $target macros] {
  set count 0
  foreach inst [macros_of_block] {
    if {[regexp $pattern [$inst getName]]} {
      incr count
      if {[$inst getOrient] ne $orient} {
        check_fail "macro [$inst getName] is [$inst getOrient], not $orient"
      }
    }
  }
  if {!$count} {
    check_fail "no macro matches $pattern"
  }
}

# Keep-outs: no row within a macro's halo, so that no cell can be placed
# there, and supply M6 over the SRAM columns no denser than one pair every
# 10.8 um, with one pair in the band between their rows.
set halo_x [ord::microns_to_dbu $::env(MACRO_ROWS_HALO_X)]
set halo_y [ord::microns_to_dbu $::env(MACRO_ROWS_HALO_Y)]
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach macro [macros_of_block] {
    set keep [$macro getBBox]
    if {[$box xMin] < [$keep xMax] + $halo_x && [$box xMax] > [$keep xMin] - $halo_x &&
        [$box yMin] < [$keep yMax] + $halo_y && [$box yMax] > [$keep yMin] - $halo_y} {
      check_fail "row [$row getName] enters the halo of [$macro getName]"
      break
    }
  }
}

if {[dict exists $target m6_free]} {
  source $flow_common/pdn_util.tcl
  set columns [sram_columns [dict values [find_macros_by_name [dict get $target m6_free] 8]]]
  lassign [band_between_rows $columns] band_y0 band_y1
  # over a column each supply net keeps the pair in the band and at most one
  # strap every 10.8 um, so that M6 stays free for the signals that cross
  set min_gap 10.79
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    set over {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M6"} {
          continue
        }
        set x0 [microns [$box xMin]]
        set x1 [microns [$box xMax]]
        set y [expr {([microns [$box yMin]] + [microns [$box yMax]]) / 2.0}]
        foreach column $columns {
          lassign $column column_x0 column_x1 column_y0 column_y1
          if {$x0 < $column_x1 && $x1 > $column_x0 && $y > $column_y0 && $y < $column_y1} {
            dict lappend over $column_x0 $y
          }
        }
      }
    }
    dict for {column_x0 ys} $over {
      set ys [lsort -real -unique $ys]
      set in_band 0
      foreach y $ys {
        if {$y > $band_y0 && $y < $band_y1} {
          set in_band 1
        }
      }
      if {!$in_band} {
        check_fail "[$net getName] has no M6 strap in the band over the SRAM column at x $column_x0"
      }
      foreach lower [lrange $ys 0 end-1] upper [lrange $ys 1 end] {
        if {$upper - $lower < $min_gap} {
          check_fail "[$net getName] straps on M6 over the SRAM column at x $column_x0 lie [format %.3f [expr {$upper - $lower}]] um apart at y $lower"
        }
      }
    }
  }
  if {[llength [$block getObstructions]]} {
    check_fail "[llength [$block getObstructions]] routing blockages left in the layout"
  }
}

# Utilization: standard cells with taps and buffers, not fill or decap,
# over the core less the macros. The target holds for the finished
# layout, so the placed figure is grown by what the clock tree, hold and
# timing repair add, and must land within five points under the target.
if {[dict exists $target utilization]} {
  lassign [dict get $target utilization] goal growth
  set cells 0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } elseif {![regexp {^(FILL|DECAP)} [$master getName]]} {
      set cells [expr {$cells + $area}]
    }
  }
  lassign [core_box] x0 y0 x1 y1
  set utilization [expr {$cells / (($x1 - $x0) * ($y1 - $y0) - $macros)}]
  set projected [expr {$utilization * $growth}]
  puts [format "check: utilization %.3f placed, %.3f projected, target %.2f" $utilization $projected $goal]
  if {$projected > $goal + 0.005 || $projected < $goal - 0.05} {
    check_fail [format "projected utilization %.3f is off the target %.2f" $projected $goal]
  }
}

# pin sides; a key such as left+top allows either edge
lassign [die_box] die_x0 die_y0 die_x1 die_y1
set limits [list left [ord::microns_to_dbu $die_x0] right [ord::microns_to_dbu $die_x1] \
  bottom [ord::microns_to_dbu $die_y0] top [ord::microns_to_dbu $die_y1]]
dict for {edges patterns} [dict get $target pins] {
  foreach pattern $patterns {
    set ports [get_ports -quiet $pattern]
    if {![llength $ports]} {
      check_fail "no port matches $pattern"
    }
    foreach port $ports {
      set bterm [$block findBTerm [get_name $port]]
      set box [$bterm getBBox]
      set on_edge 0
      foreach edge [split $edges +] {
        set side [dict get {left xMin right xMax bottom yMin top yMax} $edge]
        if {[$box $side] == [dict get $limits $edge]} {
          set on_edge 1
        }
      }
      if {!$on_edge} {
        check_fail "pin [$bterm getName] is not on the [join [split $edges +] { or }] edge"
      }
    }
  }
}
# channels of the top: between banks and between the column and the tag
if {[dict exists $target channels]} {
  set widest [dict get $target channels]
  set banks [find_macros_by_name {^u_bank(\d)$} 4]
  set tag [dict get [find_macros_by_name {^u_tag$} 1] {}]
  foreach bank {0 1 2} {
    set upper [[dict get $banks $bank] getBBox]
    set lower [[dict get $banks [expr {$bank + 1}]] getBBox]
    set gap [microns [expr {[$upper yMin] - [$lower yMax]}]]
    puts [format "check: channel below u_bank%d %.3f um" $bank $gap]
    if {$gap > $widest || $gap <= 0} {
      check_fail "channel below u_bank$bank is $gap um"
    }
  }
  set gap [microns [expr {[[$tag getBBox] xMin] - [[[dict get $banks 0] getBBox] xMax]}]]
  puts [format "check: vertical channel %.3f um" $gap]
  if {$gap > $widest || $gap <= 0} {
    check_fail "vertical channel is $gap um"
  }
}

# Chains: from scan_in to scan_out of the same index through SI and QN,
# at most 1,000 flops, one clock each, none ending on a synchronizer's
# first stage, and every scan flop on exactly one chain.
lassign [dict get $target chains] first_chain last_chain
set on_chain {}
for {set index $first_chain} {$index <= $last_chain} {incr index} {
  set net [free_input_net_of $block scan_in\[$index\]]
  set length 0
  set clocks {}
  set last {}
  while 1 {
    set next {}
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        set next [$iterm getInst]
      }
    }
    if {$next eq {}} {
      break
    }
    if {[dict exists $on_chain $next]} {
      check_fail "[$next getName] is on two chains"
      break
    }
    dict set on_chain $next $index
    dict set clocks [clock_root [$next findITerm CLK]] 1
    incr length
    set last $next
    set net [[$next findITerm QN] getNet]
  }
  if {![reaches_port $net scan_out\[$index\]]} {
    check_fail "chain $index does not end at scan_out\[$index\]"
  }
  if {$length == 0 || $length > 1000} {
    check_fail "chain $index has $length flops"
  }
  if {[dict size $clocks] != 1} {
    check_fail "chain $index mixes clocks [dict keys $clocks]"
  }
  if {$last ne {} && [is_first_stage $last]} {
    check_fail "chain $index ends on the first stage [$last getName]"
  }
  puts "check: chain $index, $length flops, clock [dict keys $clocks]"
}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $on_chain $inst]} {
    check_fail "scan flop [$inst getName] is on no chain"
  }
  if {[regexp {^DFFHQN} [[$inst getMaster] getName]]} {
    check_fail "flop [$inst getName] was not swapped for a scan flop"
  }
}

# scan_en through a tree of buffers and inverters, none driving more
# than 64 pins
set nets [list [[$block findBTerm scan_en] getNet]]
set widest 0
set leaves 0
while {[llength $nets]} {
  set next {}
  foreach net $nets {
    set sinks [input_sinks $net]
    set widest [expr {max($widest, [llength $sinks])}]
    foreach sink $sinks {
      set inst [$sink getInst]
      if {[regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      } else {
        incr leaves
      }
    }
  }
  set nets $next
}
puts "check: scan_en reaches $leaves pins, at most $widest on one net"
if {$widest > 64} {
  check_fail "a net of the scan_en tree drives $widest pins"
}

check_finish "floorplan of $design"
