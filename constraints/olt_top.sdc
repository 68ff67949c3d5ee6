# Hollandite-OLT top constraints

# One file serves both modes. SIGNOFF_MODE picks func (the default) or shift,
# from a Tcl or an environment variable, so that synthesis, layout and sign-off
# all read the same text.
set sdc_mode func
if {[info exists ::env(SIGNOFF_MODE)]} { set sdc_mode $::env(SIGNOFF_MODE) }
if {[info exists ::SIGNOFF_MODE]} { set sdc_mode $::SIGNOFF_MODE }
if {$sdc_mode ni {func shift}} { error "olt_top.sdc: unknown mode $sdc_mode" }

# Clocks
if {$sdc_mode eq "func"} {
  set core_period 7.142
  set reg_period 20.0
} else {
  set core_period 40.0
  set reg_period 40.0
}
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_reg -period $reg_period [get_ports clk_reg]
set_clock_uncertainty -setup 0.215 [get_clocks clk_core]
set_clock_uncertainty -setup 0.6 [get_clocks clk_reg]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_core clk_reg}]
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
if {$test_ports ni {held free}} { error "olt_top.sdc: unknown test port setting $test_ports" }
if {$sdc_mode eq "shift"} {
  # Shift: the tester holds scan_en and test_mode high
  set_case_analysis 1 [get_ports {scan_en test_mode}]
} elseif {$test_ports eq "free"} {
  # Layout: test_mode stays low. It only selects the reset bypass and the
  # clock gates' test enable, and left free it would time the tester's port
  # into the tiles' resets at the core clock.
  set_case_analysis 0 [get_ports test_mode]
} else {
  # Functional operation: scan_en and test_mode stay low
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}

# Loads and drivers
# Timing views are written with SDC_DRIVERS=0, because a driving cell on a
# clock port adds its delay to every arc of the view.
set_load 0.020 [all_outputs]
if {![info exists ::env(SDC_DRIVERS)] || $::env(SDC_DRIVERS)} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}

# Ports of each domain
# The last scan chain runs through the register port's domain, all others
# through the core and the tiles.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set reg [at_mean_arrival clk_reg]
set scan_inputs [lsort -dictionary [lmap port [get_ports scan_in*] { get_full_name $port }]]
set scan_outputs [lsort -dictionary [lmap port [get_ports scan_out*] { get_full_name $port }]]
set core_scan_in [get_ports [lrange $scan_inputs 0 end-1]]
set core_scan_out [get_ports [lrange $scan_outputs 0 end-1]]
set reg_scan_in [get_ports [lindex $scan_inputs end]]
set reg_scan_out [get_ports [lindex $scan_outputs end]]

if {$sdc_mode eq "func"} {
  # Sample bus, epoch tick and dump stream
  set_input_delay {*}$core -max 2.5 [get_ports {smp_i* smp_q* smp_valid}]
  set_input_delay {*}$core -max 3.6 [get_ports epoch_tick]
  set_input_delay {*}$core -max 3.2 [get_ports dump_ready]
  set_output_delay {*}$core -max 3.2 [get_ports {dump_data* dump_valid dump_last}]
  set_input_delay {*}$core -min 0.0 [get_ports {smp_i* smp_q* smp_valid epoch_tick dump_ready}]
  set_output_delay {*}$core -min 0.0 [get_ports {dump_data* dump_valid dump_last}]

  # Register port
  set_input_delay {*}$reg -max 9.0 [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
  set_input_delay {*}$reg -min 0.0 [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
  set_output_delay {*}$reg -max 9.0 [get_ports {reg_rdata* reg_ack}]
  set_output_delay {*}$reg -min 0.0 [get_ports {reg_rdata* reg_ack}]

  # Resets, asserted asynchronously and released through their synchronizers
  set_input_delay {*}$core 0.0 [get_ports rst_core_n]
  set_input_delay {*}$reg 0.0 [get_ports rst_reg_n]

  # Scan ports, 40% of their domain's period
  set_input_delay {*}$core -max [expr {0.4 * $core_period}] [concat $core_scan_in [get_ports {scan_en test_mode}]]
  set_input_delay {*}$core -min 0.0 [concat $core_scan_in [get_ports {scan_en test_mode}]]
  set_output_delay {*}$core -max [expr {0.4 * $core_period}] $core_scan_out
  set_output_delay {*}$core -min 0.0 $core_scan_out
  set_input_delay {*}$reg -max [expr {0.4 * $reg_period}] $reg_scan_in
  set_input_delay {*}$reg -min 0.0 $reg_scan_in
  set_output_delay {*}$reg -max [expr {0.4 * $reg_period}] $reg_scan_out
  set_output_delay {*}$reg -min 0.0 $reg_scan_out

  if {$test_ports eq "free"} {
    # Scan enable in layout. It switches only between shift and capture, at
    # the 25 MHz shift clock, so it takes the shift mode's port budget of 40%
    # of that period outside and the rest up to every scan flop and tile pin,
    # in place of one core period. Hold stays at the core clock's edge.
    set shift_period 40.0
    set_input_delay {*}$core -max [expr {0.4 * $shift_period}] [get_ports scan_en]
    # Scan enable: one shift period from the tester's edge to every scan flop
    set_max_delay $shift_period -from [get_ports scan_en]
  }
} else {
  # Every port takes 40% of the shift period. The resets come straight from
  # their ports in test mode, timed as data of their own domain.
  set core_inputs [concat [get_ports {smp_i* smp_q* smp_valid epoch_tick dump_ready rst_core_n scan_en test_mode}] $core_scan_in]
  set core_outputs [concat [get_ports {dump_data* dump_valid dump_last}] $core_scan_out]
  set reg_inputs [concat [get_ports {reg_req reg_we reg_addr* reg_wdata* rst_reg_n}] $reg_scan_in]
  set reg_outputs [concat [get_ports {reg_rdata* reg_ack}] $reg_scan_out]
  set_input_delay {*}$core -max [expr {0.4 * $core_period}] $core_inputs
  set_input_delay {*}$core -min 0.0 $core_inputs
  set_output_delay {*}$core -max [expr {0.4 * $core_period}] $core_outputs
  set_output_delay {*}$core -min 0.0 $core_outputs
  set_input_delay {*}$reg -max [expr {0.4 * $reg_period}] $reg_inputs
  set_input_delay {*}$reg -min 0.0 $reg_inputs
  set_output_delay {*}$reg -max [expr {0.4 * $reg_period}] $reg_outputs
  set_output_delay {*}$reg -min 0.0 $reg_outputs
}

# Clock-domain crossings
# Between clk_reg and clk_core only the register handshake and the two reset
# states cross. Each level goes into a synchronizer, and the held address,
# data and read words are read only after the level that announces them has
# passed its synchronizer, two or more cycles later. A bound of one core
# period on every crossing keeps them within that window in both modes; hold
# is meaningless between unrelated clocks. Every path between the two clocks
# starts at one of those registers, which sign-off's crossing check holds to,
# so the bounds are set between the clocks and cover nothing else.
set crossing_bound 7.142

# Register side to core: request level, held request words and the register
# side's reset state
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core]
# Register side to core: no hold between unrelated clocks
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
# Core to register side: acknowledge and busy levels, read data and the core's
# reset state
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]
# Core to register side: no hold between unrelated clocks
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]

if {$sdc_mode eq "func"} {
  # Reset ports: assertion is asynchronous and release is synchronized, so
  # only the wire to the synchronizers is bounded, by one core period
  set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {rst_core_n rst_reg_n}]
  # Reset ports: no hold on an asynchronous assertion. The layout keeps the
  # removal checks from the ports, because scan shift times the ports as
  # data into the synchronizers and the layout repairs hold in this mode only.
  if {$test_ports ne "free"} {
    set_false_path -hold -from [get_ports {rst_core_n rst_reg_n}]
  }
}
