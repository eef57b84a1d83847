source /opt/signoff/sdc.tcl

# the flow and synthesis read this file alone; sign-off's modes set sdc_mode first
if {![info exists sdc_mode]} {
  set sdc_mode flow
}

proc budget {ports delay reference} {
  set inputs [get_ports -quiet $ports -filter "direction == input"]
  set outputs [get_ports -quiet $ports -filter "direction == output"]
  if {[llength $inputs]} {
    set_input_delay {*}$reference -max $delay $inputs
    set_input_delay {*}$reference -min 0 $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$reference -max $delay $outputs
    set_output_delay {*}$reference -min 0 $outputs
  }
}

# core clock
if {$sdc_mode eq "shift"} {
  create_clock -name clk -period 10000 [get_ports clk]
} else {
  create_clock -name clk -period 1250 [get_ports clk]
}
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# the fakeram views are typical only, so the SRAMs take twice the derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_*]

# scan enable
if {$sdc_mode eq "func"} {
  # scan_en is held low in functional operation; the scan paths it opens are covered by equivalence with scan_en at 0
  set_case_analysis 0 [get_ports scan_en]
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

set core [at_mean_arrival clk]

# partition budgets, shared out as for the data bank: 250 ps in the source, 400 ps of top wiring
# and the rest in the destination
set input_ps 650
set output_ps 1000

# partition interfaces
if {$sdc_mode eq "shift"} {
  budget {rst_n init_done way_disable* ld* st_* lk* gnt_* rl* cr* ln_* inj_* lose* fill_* co_* fwd_*} 4000 $core
} else {
  # requests, returns, settings, line-event handshakes and injection from the top, synchronized reset
  budget {rst_n ld0_valid ld0_addr* ld1_valid ld1_addr* st_valid st_addr* st_way* st_partial} $input_ps $core
  budget {ld0_returned ld1_returned way_disable* ln_ready ln_evict_done ln_fill_done inj_arm} $input_ps $core
  # ready, grant and lookup results, sub-bank grants, reload data, line events and events to the top and the banks
  budget {ld0_ready ld1_ready st_ready st_granted init_done lk* ln_valid ln_kind ln_addr* ln_way*} $output_ps $core
  # the reload copies and castout-read buses cross only the vertical channel, about 11 um, so this
  # partition takes the top's share of those crossings for its own vertical wiring: 600 ps from the
  # reload register to the farthest bank's pins, 50 ps for the hop, 600 ps in the bank; and 400 ps
  # from a bank's castout-read register to these pins, 850 ps to the ORs and the capture register
  budget rl* [expr {50 + 600}] $core
  # the sub-bank grants face their bank's pins across the same channel, so they get the same split; from
  # the arbiter near the middle to bank 0's pins they missed the 215 ps of a far crossing by 63 ps
  budget gnt_* [expr {50 + 600}] $core
  budget {inj_taken lose* fill_dropped fill_orphan} $output_ps $core
  budget cr* [expr {350 + 50}] $core
  # forwarding bus to the return OR of the final drop, driven low in the base
  budget fwd_* $output_ps $core
  # fill and castout are registered here at the east edge. Both levels count port delays from the mean clock
  # arrival at their own registers, which the 100 ps flat skew limit holds together, so the top's tree
  # before this partition's clock pin cancels out. The top's 680 ps grow by 40 ps for the stub between
  # the top's pins and these.
  budget {fill_valid fill_ready fill_addr* fill_half fill_last fill_state* fill_poison fill_data* co_*} [expr {680 + 40}] $core
  # The top times a path from these inputs through the setup check of this partition's timing view, which
  # holds the path's delays inside the partition, data and clock, at their nominal values, while the flat
  # analysis of the whole hierarchy derates the data late and the clock early by 5%. Their budgets hold back
  # only the stub, so the layout closes them 5% later, of their share of the period (1,250 - 35 - 720 ps) and
  # of the clock's insertion inside the partition (about 230 ps), so that neither setup nor hold repair
  # spends the margin that only the flat analysis needs. Sign-off's modes time them against the budget above.
  # The other inputs' budgets hold the top's 400 ps of wiring or 50 ps for the hop, which their flat paths
  # don't use up.
  if {$sdc_mode eq "flow"} {
    set_input_delay {*}$core -max [expr {680 + 40 + round(0.05 * (1250 - 35 - 720 + 230))}] \
      [get_ports {fill_valid fill_addr* fill_half fill_last fill_state* fill_poison fill_data* co_ready}]
  }
  # The top's fill and castout pins face this partition's east edge across a narrow gap, and its tree holds its
  # registers' mean within 10 ps of this partition's. These inputs may therefore change 40 ps before this
  # partition's mean, and these outputs must hold 40 ps past it, so that the partition pays for their hold
  # itself: at the top the inputs had missed hold by 15 ps, and the outputs' hold buffers crowded M7 over this
  # partition. fill_valid keeps its own hold at the top, since its hold buffer here sat on ready_q's late path.
  set_input_delay {*}$core -min -40 [get_ports {fill_addr* fill_half fill_last fill_state* fill_poison fill_data* co_ready}]
  set_output_delay {*}$core -min -40 [get_ports {fill_ready co_valid co_addr* co_half co_poison co_data*}]
  # rst_n gates fill_ready and co_valid only so that they fall as soon as the reset asserts; on its
  # release both flops are already low, which an assertion in the castout and fill-port logic checks,
  # so the release never moves these outputs and the path has no cycle to meet
  set_false_path -from [get_ports rst_n] -to [get_ports {fill_ready co_valid}]
}

# scan
budget {scan_in* scan_out*} 4000 $core
if {$sdc_mode eq "func"} {
  # scan_en is 0 in this mode, so no scan input reaches a register and no scan output moves; equivalence with scan_en at 0 covers them
  set_false_path -from [get_ports scan_in*]
  set_false_path -to [get_ports scan_out*]
} else {
  budget scan_en 4000 $core
}
if {$sdc_mode eq "flow"} {
  # the layout times scan at the core period so that shift paths get hold repair; shift runs at eight core periods, hence the multicycle
  set_multicycle_path 8 -setup -from [get_ports {scan_en scan_in*}]
  set_multicycle_path 7 -hold -from [get_ports {scan_en scan_in*}]
  set_multicycle_path 8 -setup -to [get_ports scan_out*]
  set_multicycle_path 7 -hold -to [get_ports scan_out*]
}
