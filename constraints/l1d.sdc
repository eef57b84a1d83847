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

# apb clock
create_clock -name pclk -period 10000 [get_ports pclk]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# scan enable
if {$sdc_mode eq "func"} {
  # scan_en is held low in functional operation; the scan paths it opens are covered by equivalence with scan_en at 0
  set_case_analysis 0 [get_ports scan_en]
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# core interfaces
if {$sdc_mode eq "shift"} {
  budget {ld* st_* ln_* fill_* co_*} 4000 $core
} else {
  budget {ld0_req_* ld1_req_*} 500 $core
  budget {ld0_ret_* ld1_ret_* ln_*} 625 $core
  budget st_* 440 $core
  budget {fill_* co_*} 680 $core
}

# apb
budget apb_* 4000 $apb

# scan
# chain 47 is the top's own pclk chain, every other chain is clocked by clk
set core_chains {}
for {set chain 0} {$chain < 47} {incr chain} {
  lappend core_chains "scan_in\[$chain\]" "scan_out\[$chain\]"
}
budget $core_chains 4000 $core
budget {scan_in[47] scan_out[47]} 4000 $apb
if {$sdc_mode eq "func"} {
  # scan_en is 0 in this mode, so no scan input reaches a register and no scan output moves; equivalence with scan_en at 0 covers them
  set_false_path -from [get_ports scan_in*]
  set_false_path -to [get_ports scan_out*]
} else {
  budget scan_en 4000 $core
  # scan_en also launches at pclk, so that its hold at the pclk chain's flip-flops is checked, since the hold
  # false path between the clocks below drops the clk-referenced check there
  set_input_delay {*}$apb -max 4000 -add_delay [get_ports scan_en]
  set_input_delay {*}$apb -min 0 -add_delay [get_ports scan_en]
}
if {$sdc_mode eq "flow"} {
  # setup of scan_en falls under the crossing bounds below at the other clock's registers, which only the
  # shift mode, where both clocks run together at 10 ns, times correctly; the layout leaves all of its setup
  # to that mode, with 6 ns to spare, and repairs its hold
  set_false_path -setup -from [get_ports scan_en]
  # the layout times scan at the core period so that shift paths get hold repair; shift runs at eight core periods, hence the multicycle
  set_multicycle_path 8 -setup -from [get_ports scan_in*]
  set_multicycle_path 7 -hold -from [get_ports scan_in*]
  set_multicycle_path 8 -setup -to [get_ports scan_out*]
  set_multicycle_path 7 -hold -to [get_ports scan_out*]
}

if {$sdc_mode ne "shift"} {
  # The tag partition gates fill_ready and co_valid with its reset input only so that they fall as soon as the
  # reset asserts; on its release both flops behind them are already low, which an assertion in the castout and
  # fill-port logic checks, so the release never moves these outputs and the path has no cycle to meet. The
  # partition's own constraints declare the same path false.
  set_false_path -through [get_pins u_tag/rst_n] -to [get_ports {fill_ready co_valid}]
}

# clk and pclk crossings
if {$sdc_mode ne "shift"} {
  # configuration and snapshots cross by request and acknowledge through two-flop synchronizers with the data held, so one core period bounds every path
  set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
  set_max_delay 1250 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
}
# no hold check between asynchronous clocks; in shift both clocks come from the tester at 10 ns and are
# timed together for setup, and every scan flip-flop loads its scan input, so the only paths between them
# that capture end at the synchronizers, and scan_en has its own hold check at pclk above
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# resets
# rst_n and presetn assert asynchronously at their synchronizers and release through them, so they are bounded, not timed to a clock
set_max_delay 1250 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]
