# -----------------------------------------------------------------------------
# cbc_top.sdc
# Top-level timing constraints, func and shift modes
# -----------------------------------------------------------------------------
# Times in ps, capacitance in fF.

# Mode selection
set mode ""
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {"" func shift}} {
    error "cbc_top.sdc: unknown mode '$mode'"
}

# =============================================================================
# Clocks
# =============================================================================
if {$mode eq "shift"} {
    set core_period 10000
    set fab_period  10000
} else {
    set core_period 1250
    set fab_period  2500
}

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name fab_clk  -period $fab_period  [get_ports fab_clk]

set_clock_uncertainty -setup 38 [get_clocks {core_clk fab_clk}]
set_clock_uncertainty -hold  8  [get_clocks {core_clk fab_clk}]

# =============================================================================
# Derates
# =============================================================================
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The staging SRAMs have a typical view only, so they carry twice the cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]


# =============================================================================
# Test mode and scan enable
# =============================================================================
# Without a mode (the layout flow), scan_en is left free so that shift paths
# get hold repair at the functional periods, and test_mode is held at 0.
switch -- $mode {
    func {
        set_case_analysis 0 [get_ports scan_en]
        set_case_analysis 0 [get_ports test_mode]
    }
    shift {
        set_case_analysis 1 [get_ports scan_en]
        set_case_analysis 1 [get_ports test_mode]
    }
    default {
        set_case_analysis 0 [get_ports test_mode]
    }
}

# =============================================================================
# Port drivers and loads
# =============================================================================
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# =============================================================================
# Port budgets
# =============================================================================
source /opt/signoff/sdc.tcl

proc interface_budget {clock pattern budget} {
    set outside [at_mean_arrival $clock]
    set inputs  [get_ports -quiet -filter "direction == input"  $pattern]
    set outputs [get_ports -quiet -filter "direction == output" $pattern]
    if {[llength $inputs] == 0 || [llength $outputs] == 0} {
        error "cbc_top.sdc: no input or no output matches $pattern"
    }
    set_input_delay  {*}$outside -max $budget $inputs
    set_input_delay  {*}$outside -min 0       $inputs
    set_output_delay {*}$outside -max $budget $outputs
    set_output_delay {*}$outside -min 0       $outputs
}

# Core clock interfaces
interface_budget core_clk stream_* 500
interface_budget core_clk lookup*  560
interface_budget core_clk noc_*    625

# Fabric clock interface
interface_budget fab_clk  ahb_*    1100

# Scan ports have no budget of their own and take the stream budget. A chain
# runs on either clock, so each port is timed against both, and the other
# clock's paths fall under the crossing bound below.
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set add ""
foreach clock {core_clk fab_clk} {
    set outside [at_mean_arrival $clock]
    set_input_delay  {*}$outside -max 500 {*}$add $scan_inputs
    set_input_delay  {*}$outside -min 0   -add_delay $scan_inputs
    set_output_delay {*}$outside -max 500 {*}$add $scan_outputs
    set_output_delay {*}$outside -min 0   -add_delay $scan_outputs
    set add -add_delay
}

# The layout flow times scan_en for hold repair only. It comes from a test
# controller register beside the block, so it gets the resets' 100 ps and
# reaches the slice pins inside their 250 ps budget.
if {$mode eq ""} {
    set_input_delay {*}[at_mean_arrival core_clk] -max 100 [get_ports scan_en]
    set_input_delay {*}[at_mean_arrival core_clk] -min 0   -add_delay [get_ports scan_en]
}

# =============================================================================
# Clock crossings and asynchronous inputs
# =============================================================================
# Register requests and acknowledges cross between the two clocks as toggles
# through two-flop synchronizers. The data is held stable while a toggle is in
# flight, so each crossing is bounded by one core period and has no hold check.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fab_clk]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks fab_clk]  -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]
set_false_path -hold -from [get_clocks fab_clk]  -to [get_clocks core_clk]

# Each reset is timed on its own clock only from the port through the
# synchronizer's clear to the gated handshake outputs; 100 ps stands for the
# chip's reset distribution ahead of the pin. Like every port budget it is
# counted from the mean clock arrival at the registers.
set_input_delay {*}[at_mean_arrival core_clk] -max 100 [get_ports core_rst_n]
set_input_delay {*}[at_mean_arrival core_clk] -min 0   [get_ports core_rst_n]
set_input_delay {*}[at_mean_arrival fab_clk]  -max 100 [get_ports fab_rst_n]
set_input_delay {*}[at_mean_arrival fab_clk]  -min 0   [get_ports fab_rst_n]

# Resets assert asynchronously at their synchronizers and are released through
# them, so in func the paths from the reset ports into registers, which reach
# only the synchronizers and the port gates, are bounded by one core period.
# A reset also reaches the gated handshake outputs through the port gates'
# asynchronous clear, and those port-to-port paths stay timed on the reset's
# clock against the interface budget, hold included.
#
# In shift both resets are held inactive while the chains shift, as the scan
# shift simulation holds them, so they are constants there. Test mode
# bypasses the synchronizers, so a timed reset would reach every register
# and the fabric domain's synchronizers as a crossing, under a bound of one
# functional core period that the locked limits set for every mode.
if {$mode eq "shift"} {
    set_case_analysis 1 [get_ports {core_rst_n fab_rst_n}]
} else {
    set_max_delay $core_period -ignore_clock_latency -from [get_ports {core_rst_n fab_rst_n}] -to [all_registers]
    # Reset release is synchronized, so reset paths into registers have no hold check.
    set_false_path -hold -from [get_ports {core_rst_n fab_rst_n}] -to [all_registers]
}

