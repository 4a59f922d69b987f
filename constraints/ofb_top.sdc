# ============================================================================
# ofb_top.sdc : top level constraints, ps and fF
# ============================================================================

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Sign-off sets SIGNOFF_MODE to func or shift. Without it the layout flow
# sees func clocks with scan_en and test_mode left free, so that registers
# behind clock gates stay clocked and shift paths get hold repair.
set mode ""
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {"" func shift}} {
    error "ofb_top.sdc: unknown mode '$mode'"
}

# The functional core period is the configuration's: CORE_PERIOD_PS, a Tcl
# or environment variable (the fast grade sets 588.235), or 666.667 (1.5 GHz).
if {[info exists ::CORE_PERIOD_PS]} {
    set func_core_period $::CORE_PERIOD_PS
} elseif {[info exists ::env(CORE_PERIOD_PS)]} {
    set func_core_period $::env(CORE_PERIOD_PS)
} else {
    set func_core_period 666.667
}
if {![string is double -strict $func_core_period] || $func_core_period <= 0} {
    error "ofb_top.sdc: CORE_PERIOD_PS '$func_core_period' is no period"
}

if {$mode eq "shift"} {
    set core_period 4000.0
    set hclk_period 4000.0
} else {
    set core_period $func_core_period
    set hclk_period 2000.0
}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name hclk     -period $hclk_period [get_ports hclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 20.0 [all_clocks]
set_clock_uncertainty -hold  8.0  [all_clocks]

# ----------------------------------------------------------------------------
# Case analysis
# ----------------------------------------------------------------------------

# Functional mode: scan shift off and reset synchronizers in use.
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
}

# Scan shift: chains shift and both resets bypass their synchronizers.
if {$mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
}

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

if {$mode eq "shift"} {
    set line_load 4.0
} else {
    set line_load 10.0
}

set_load -pin_load 4.0        [get_ports trib_ready]
set_load -pin_load $line_load [get_ports {line_valid line_data line_sof}]
set_load -pin_load 4.0        [get_ports {hrdata hreadyout hresp}]
set_load -pin_load 4.0        [get_ports scan_out]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Budgets count from the mean clock arrival at the top's own registers.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set hclk_outside [at_mean_arrival hclk]

if {$mode eq "shift"} {
    set trib_max      1000.0
    set line_max      1000.0
    set ahb_max       1000.0
    set core_test_max 1000.0
    set hclk_test_max 1000.0
} else {
    set trib_max      270.0
    set line_max      330.0
    set ahb_max       1000.0
    set core_test_max [expr {0.4 * $core_period}]
    set hclk_test_max [expr {0.4 * $hclk_period}]
}

# Tributary input, core_clk
set trib_inputs [get_ports {trib_valid trib_sof trib_mfs trib_data}]
set_input_delay  {*}$core_outside -min 0.0       $trib_inputs
set_input_delay  {*}$core_outside -max $trib_max $trib_inputs
set_output_delay {*}$core_outside -min 0.0       [get_ports trib_ready]
set_output_delay {*}$core_outside -max $trib_max [get_ports trib_ready]

# Line output, core_clk
set line_outputs [get_ports {line_valid line_data line_sof}]
set_output_delay {*}$core_outside -min 0.0       $line_outputs
set_output_delay {*}$core_outside -max $line_max $line_outputs

# Register port, hclk
set ahb_inputs  [get_ports {hsel hwrite hready haddr htrans hsize hburst hprot hwdata}]
set ahb_outputs [get_ports {hrdata hreadyout hresp}]
set_input_delay  {*}$hclk_outside -min 0.0      $ahb_inputs
set_input_delay  {*}$hclk_outside -max $ahb_max $ahb_inputs
set_output_delay {*}$hclk_outside -min 0.0      $ahb_outputs
set_output_delay {*}$hclk_outside -max $ahb_max $ahb_outputs

# Scan chains 0 to 38 shift on core_clk, chain 39 on hclk
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 39} {incr chain} {
    lappend core_scan_in  scan_in\[$chain\]
    lappend core_scan_out scan_out\[$chain\]
}
set_input_delay  {*}$core_outside -min 0.0            [get_ports $core_scan_in]
set_input_delay  {*}$core_outside -max $core_test_max [get_ports $core_scan_in]
set_output_delay {*}$core_outside -min 0.0            [get_ports $core_scan_out]
set_output_delay {*}$core_outside -max $core_test_max [get_ports $core_scan_out]
set_input_delay  {*}$hclk_outside -min 0.0            [get_ports {scan_in[39]}]
set_input_delay  {*}$hclk_outside -max $hclk_test_max [get_ports {scan_in[39]}]
set_output_delay {*}$hclk_outside -min 0.0            [get_ports {scan_out[39]}]
set_output_delay {*}$hclk_outside -max $hclk_test_max [get_ports {scan_out[39]}]

# In the flow scan_en is free, so the gate in front of each scan output
# passes its chain only in shift, at a 4.0 ns period, which the sign-off
# shift mode times. The flow leaves these outputs out, since its clocks
# would hold them to a core period across the die.
if {$mode eq ""} {
    set_false_path -to [get_ports scan_out]
}

# Scan inputs 0 to 31 go straight to the slices' own chains. Outside shift
# they select nothing: scan_en is 0 in func, and each slice's scan netlist is
# proved equal to its RTL, which never reads scan_in, with scan_en held at 0.
# So these inputs carry no functional path out of shift.
if {$mode ne "shift"} {
    set slice_scan_in {}
    for {set chain 0} {$chain < 32} {incr chain} {
        lappend slice_scan_in scan_in\[$chain\]
    }
    set_false_path -from [get_ports $slice_scan_in]
}

# Scan enable is timed to core_clk. Its paths to the hclk chain fall under
# the crossing bound below.
if {$mode ne ""} {
    set_input_delay {*}$core_outside -min 0.0            [get_ports scan_en]
    set_input_delay {*}$core_outside -max $core_test_max [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Asynchronous inputs
# ----------------------------------------------------------------------------

# The raw resets are asynchronous at the pins and are timed by their bound
# alone: each reaches its two-stage synchronizer within one period of its own
# clock. Their input delays are 0 on the ideal clock, because a reference
# pin would add the tree's latency to the bound. Hold is not checked, since
# the synchronizer takes an early or a late edge alike.
set_input_delay -clock core_clk 0.0 [get_ports core_rst_n]
set_input_delay -clock hclk     0.0 [get_ports hresetn]
set_max_delay -ignore_clock_latency -from [get_ports core_rst_n] $core_period
set_max_delay -ignore_clock_latency -from [get_ports hresetn]    $hclk_period
set_false_path -hold -from [get_ports {core_rst_n hresetn}]

# In the flow scan_en and test_mode are free. They change only between shift
# and capture at the 4.0 ns test clock, so they are bounded by that period
# and have no hold check.
if {$mode eq ""} {
    set test_inputs [get_ports {test_mode scan_en}]
    set_input_delay -clock core_clk 0.0 $test_inputs
    set_max_delay -ignore_clock_latency -from $test_inputs 4000.0
    set_false_path -hold -from $test_inputs
}

# ----------------------------------------------------------------------------
# Clock crossings
# ----------------------------------------------------------------------------

# core_clk and hclk are asynchronous. Every crossing goes through a
# synchronizer or a holding register that is stable while its request is
# synchronized, so each direction is bounded by one core period, which keeps
# the skew between bits of a held word far below the handshake time. Hold
# across the crossing has no meaning and is not checked.
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]     $core_period
set_max_delay -ignore_clock_latency -from [get_clocks hclk]     -to [get_clocks core_clk] $core_period
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk]     -to [get_clocks core_clk]
