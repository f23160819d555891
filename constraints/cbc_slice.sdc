# -----------------------------------------------------------------------------
# cbc_slice.sdc
# Slice constraints for the func and shift modes
# -----------------------------------------------------------------------------
# Times in ps, loads in fF.
#
# SIGNOFF_MODE selects func or shift. Without it the flow's mode is used: the
# func clock with scan_en and test_mode left free, so that placement and
# repair also see the shift paths. SDC_NO_DRIVERS=1 leaves out the port
# drivers, for writing the slice's timing views.

if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} elseif {[info exists SIGNOFF_MODE]} {
    set mode $SIGNOFF_MODE
} else {
    set mode flow
}
if {$mode ni {flow func shift}} {
    error "cbc_slice.sdc: unknown mode $mode"
}
set views [expr {[info exists ::env(SDC_NO_DRIVERS)] && $::env(SDC_NO_DRIVERS) eq "1"}]

# -----------------------------------------------------------------------------
# Clock
# -----------------------------------------------------------------------------
if {$mode eq "shift"} {
    set period 10000
} else {
    set period 1250
}
create_clock -name core_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup 38 [get_clocks core_clk]
set_clock_uncertainty -hold   8 [get_clocks core_clk]

# -----------------------------------------------------------------------------
# Derates
# -----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM Liberty has a typical view only, so both macros carry 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# -----------------------------------------------------------------------------
# Test mode
# -----------------------------------------------------------------------------
if {$mode eq "shift"} {
    # Shift mode: the chains shift and the clock gates are open
    set_case_analysis 1 [get_ports scan_en]
    # Shift mode: reset and synchronizer bypasses are on
    set_case_analysis 1 [get_ports test_mode]
} elseif {$mode eq "func"} {
    # Functional mode: scan muxes pass the functional data
    set_case_analysis 0 [get_ports scan_en]
    # Functional mode: no test bypass
    set_case_analysis 0 [get_ports test_mode]
}

# -----------------------------------------------------------------------------
# Port environment
# -----------------------------------------------------------------------------
if {!$views} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------
# Each budget is the top's share of the period, counted from the mean clock
# arrival at the slice's registers. The shares follow from the pin map and
# the top floorplan in Kippen-CBC slice floorplan and clocking, section 7.
# The lookup and payload groups take the far share in every copy, because
# each group faces the far end of the die in one column.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

set launch_near  [expr {0.20 * $period}]
set capture_near [expr {0.28 * $period}]
set far_end      [expr {0.36 * $period}]

# The register link is matched by its prefix and direction, so that the
# constraints serve both register interfaces of the slice.
set register_inputs  [get_ports -filter {direction == input} reg_*]
set register_outputs [get_ports -filter {direction == output} reg_*]

# Lookup group, to and from the west end
set_input_delay  {*}$outside -max $far_end [get_ports {lane_valid[*] lane_data[*]}]
set_input_delay  {*}$outside -min 0        [get_ports {lane_valid[*] lane_data[*]}]
set_output_delay {*}$outside -max $far_end [get_ports {queue_used[*] rsp_valid rsp_data[*] ready}]
set_output_delay {*}$outside -min 0        [get_ports {queue_used[*] rsp_valid rsp_data[*] ready}]

# Payload group, to and from the east end
set_output_delay {*}$outside -max $far_end [get_ports {cmd_valid cmd_data[*]}]
set_output_delay {*}$outside -min 0        [get_ports {cmd_valid cmd_data[*]}]
set_input_delay  {*}$outside -max $far_end [get_ports {cmd_ready free_ack evict_ack}]
set_input_delay  {*}$outside -min 0        [get_ports {cmd_ready free_ack evict_ack}]

# Register link and reset, from the die-centre stage
set_input_delay  {*}$outside -max $launch_near  $register_inputs
set_input_delay  {*}$outside -min 0             $register_inputs
set_output_delay {*}$outside -max $capture_near $register_outputs
set_output_delay {*}$outside -min 0             $register_outputs
set_input_delay  {*}$outside -max $launch_near  [get_ports rst_n]
set_input_delay  {*}$outside -min 0             [get_ports rst_n]

# Statistics events, to the counters in the west end
set_output_delay {*}$outside -max $far_end [get_ports {events[*]}]
set_output_delay {*}$outside -min 0        [get_ports {events[*]}]

# Scan
set_input_delay  {*}$outside -max $launch_near  [get_ports {scan_in[*]}]
set_input_delay  {*}$outside -min 0             [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $capture_near [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0             [get_ports {scan_out[*]}]
if {$mode eq "flow"} {
    set_input_delay {*}$outside -max $launch_near [get_ports {scan_en test_mode}]
    set_input_delay {*}$outside -min 0            [get_ports {scan_en test_mode}]
}
