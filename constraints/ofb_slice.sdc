# ============================================================================
# ofb_slice.sdc : slice partition constraints, by mode
# ============================================================================
set mode ""
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}

# ----------------------------------------------------------------------------
# core_clk
# ----------------------------------------------------------------------------
# The functional period is the configuration's: CORE_PERIOD_PS, a Tcl or
# environment variable (the fast grade sets 588.235), or 666.667 (1.5 GHz).
if {[info exists ::CORE_PERIOD_PS]} {
    set func_period $::CORE_PERIOD_PS
} elseif {[info exists ::env(CORE_PERIOD_PS)]} {
    set func_period $::env(CORE_PERIOD_PS)
} else {
    set func_period 666.667
}
if {![string is double -strict $func_period] || $func_period <= 0} {
    error "ofb_slice.sdc: CORE_PERIOD_PS '$func_period' is no period"
}
if {$mode eq "shift"} {
    set period 4000.0
} else {
    set period $func_period
}
create_clock -name core_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup 20.0 [get_clocks core_clk]
set_clock_uncertainty -hold   8.0 [get_clocks core_clk]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
# func and shift hold the scan controls by case analysis. The flow runs with
# no mode and leaves them free, because an ICG whose enable is held at 1 passes
# no clock edge in the timer and the registers behind it would get no hold
# repair in shift.
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
}

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAM macros have a typical view only, so they take 10%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
# Timing views are written without the driving cell, because the timing
# model would count it into every arc.
if {![info exists ::slice_timing_view]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4.0 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Each budget is derived from the top level's at its pins.
#
#   Interface      Top level                          Slice port delay
#   -------------  ---------------------------------  ----------------------
#   trib_ in       270 ps at the top pins, then the   300 ps (270 + 25 for the
#                  port buffer and 6 um of wire       buffer + 5 of margin)
#   trib_ready     270 ps at the top pins, likewise   300 ps
#   rd_, cfg_ in   repeater register under the slice  half the period, to the
#                                                     ps: 333 (294 at the
#                                                     fast grade)
#   rst_n          reset register of the top          half the period
#   rd_, st_ out   repeater register beside the slice half the period
#   scan, test     40% of the period at the top pins  267 ps (235 at the
#                                                     fast grade), func
#   every port     1.0 ns at the top pins in shift    1400 ps (shift, 1.0 ns
#                                                     + 400 ps of top wire)
#
# Both ends of an rd_, st_ or cfg_ path sit at the slice's south edge, so
# each level holds one register's overhead and a short wire. The period is
# split in half between them.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

set trib_in   [get_ports {trib_valid trib_data[*] trib_sof trib_mfs}]
set trib_out  [get_ports trib_ready]
set south_in  [get_ports {rst_n rd_valid rd_count[*] cfg_*}]
set south_out [get_ports {rd_data[*] st_*}]
set test_in   [get_ports {scan_en test_mode scan_in[*]}]
set test_out  [get_ports {scan_out[*]}]

if {$mode eq "shift"} {
    set trib_budget  1400.0
    set south_budget 1400.0
    set test_budget  1400.0
} else {
    set trib_budget  300.0
    set south_budget [expr {double(round($func_period / 2.0))}]
    set test_budget  [expr {double(round(0.4 * $func_period))}]
}

# ----------------------------------------------------------------------------
# Tributary interface, north edge
# ----------------------------------------------------------------------------
set_input_delay  {*}$outside -max $trib_budget $trib_in
set_input_delay  {*}$outside -min 0.0          $trib_in
set_output_delay {*}$outside -max $trib_budget $trib_out
set_output_delay {*}$outside -min 0.0          $trib_out

# ----------------------------------------------------------------------------
# Read, status and configuration interfaces, south edge
# ----------------------------------------------------------------------------
set_input_delay  {*}$outside -max $south_budget $south_in
set_input_delay  {*}$outside -min 0.0           $south_in
set_output_delay {*}$outside -max $south_budget $south_out
set_output_delay {*}$outside -min 0.0           $south_out

# ----------------------------------------------------------------------------
# Scan and test
# ----------------------------------------------------------------------------
set_input_delay  {*}$outside -max $test_budget $test_in
set_input_delay  {*}$outside -min 0.0          $test_in
set_output_delay {*}$outside -max $test_budget $test_out
set_output_delay {*}$outside -min 0.0          $test_out
