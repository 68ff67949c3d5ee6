# Hollandite-OLT tile constraints

# One file serves both modes. SIGNOFF_MODE picks func (the default) or shift,
# from a Tcl or an environment variable, so that synthesis, layout and sign-off
# all read the same text.
set sdc_mode func
if {[info exists ::env(SIGNOFF_MODE)]} { set sdc_mode $::env(SIGNOFF_MODE) }
if {[info exists ::SIGNOFF_MODE]} { set sdc_mode $::SIGNOFF_MODE }
if {$sdc_mode ni {func shift}} { error "olt_tile.sdc: unknown mode $sdc_mode" }

# Core clock
if {$sdc_mode eq "func"} {
  set core_period 7.142
} else {
  set core_period 40.0
}
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 0.215 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test mode
# Functional sign-off holds scan_en and test_mode low, shift mode holds them
# high. The layout flow sets SDC_TEST_PORTS=free to leave scan_en free in the
# functional mode, so that shift paths get hold repair in the same pass.
set test_ports held
if {[info exists ::env(SDC_TEST_PORTS)]} { set test_ports $::env(SDC_TEST_PORTS) }
if {$test_ports ni {held free}} { error "olt_tile.sdc: unknown test port setting $test_ports" }
if {$sdc_mode eq "shift"} {
  # Shift: the tester holds scan_en and test_mode high
  set_case_analysis 1 [get_ports {scan_en test_mode}]
} elseif {$test_ports eq "free"} {
  # Layout: test_mode stays low, because it only forces the clock gates open
  # for the tester and is static otherwise
  set_case_analysis 0 [get_ports test_mode]
} else {
  # Functional operation: scan_en and test_mode stay low
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}

# Loads and drivers
# Timing views of the tile are written with SDC_DRIVERS=0, because a driving
# cell on the clock port adds its delay to every arc of the view.
set_load 0.020 [all_outputs]
if {![info exists ::env(SDC_DRIVERS)] || $::env(SDC_DRIVERS)} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}

# Port budgets
# The top's broadcast, bus and reset registers drive the inputs, and its return
# register takes ctl_rdata, across up to 2 mm of buffered wire. The top keeps
# 60% of the period outside the tile, the tile's port registers sit at the
# south edge and need the rest. rst_n reaches every flop of the tile through
# its own tree, so it is split evenly. Scan ports take 40% of the period, and
# in shift mode every port does.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]
if {$sdc_mode eq "func"} {
  set bus_share 0.60
  set reset_share 0.50
} else {
  set bus_share 0.40
  set reset_share 0.40
}
set scan_share 0.40
set bus_inputs [get_ports {smp_* epoch_* ctl_sel ctl_we ctl_mdl ctl_addr* ctl_wdata*}]
set scan_inputs [get_ports {scan_in* scan_en test_mode}]

set_input_delay {*}$outside -max [expr {$bus_share * $core_period}] $bus_inputs
set_input_delay {*}$outside -min 0.0 $bus_inputs
set_input_delay {*}$outside -max [expr {$reset_share * $core_period}] [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]
set_input_delay {*}$outside -max [expr {$scan_share * $core_period}] $scan_inputs
set_input_delay {*}$outside -min 0.0 $scan_inputs

set_output_delay {*}$outside -max [expr {$bus_share * $core_period}] [get_ports ctl_rdata*]
set_output_delay {*}$outside -min 0.0 [get_ports ctl_rdata*]
set_output_delay {*}$outside -max [expr {$scan_share * $core_period}] [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]

if {$sdc_mode eq "func" && $test_ports eq "free"} {
  # Scan enable in layout. It switches only between shift and capture, at the
  # 25 MHz shift clock, so it takes the shift mode's budget of 40% of that
  # period outside and the rest up to every scan flop, as at the top. Hold
  # stays at the core clock's edge.
  set shift_period 40.0
  set_input_delay {*}$outside -max [expr {$scan_share * $shift_period}] [get_ports scan_en]
  # Scan enable: one shift period from the tester's edge to every scan flop
  set_max_delay $shift_period -from [get_ports scan_en]
}
