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

# partition budgets
# Every signal between two levels leaves a flip-flop of its source, and ends at a flip-flop or at the
# arbiter of its destination, so each crossing has one core period of 1,250 ps. The source keeps 250 ps
# for clock to output and the drive to its pin. The top's wires get 400 ps, including the top's OR of the
# four banks' result buses, and the destination keeps the rest. A partition input is therefore due 650 ps
# after the clock, and a partition output leaves 1,000 ps to the wires and the destination. The reload and
# castout-read buses cross only the vertical channel to the tag partition, which takes the top's share of
# them for its own wiring; the bank keeps the same 650 ps for the reload data.
set input_ps 650
set output_ps 1000
# The error reports and the castout read data leave registers whose clock
# comes up to 50 ps after the mean arrival, and 250 ps left the widened bank
# 17 ps short after routing. Each goes a short way, to the top's error log
# beside the bank's west edge or across the vertical channel to the tag
# partition, so they get 100 ps of the other side's share.
set near_output_ps 900

# partition interfaces
if {$sdc_mode eq "shift"} {
  budget {rst_n gnt_* st_* rl_* lk* inj_* res* cr_* err_*} 4000 $core
} else {
  # synchronized reset, grants, reload data and hit ways from the tag partition, store data and injection from the top
  budget {rst_n gnt_* st_* rl_* lk* inj_*} $input_ps $core
  # load results to the top's OR
  budget res* $output_ps $core
  # castout-read data to the tag partition, error reports to the top
  budget {cr_* err_*} $near_output_ps $core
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
