# Smiltene-TLB constraints (ps, fF) for the modes func and shift

if {[info exists ::MODE]} {
    set mode $::MODE
} elseif {[info exists ::env(MODE)]} {
    set mode $::env(MODE)
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode func
}
if {$mode ni {func shift}} {
    error "smiltene_tlb.sdc: unknown mode '$mode'"
}

# Clocks
if {$mode eq "func"} {
    set clk_period 1000
    set reg_period 5000
} else {
    set clk_period 10000
    set reg_period 10000
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name clk_reg -period $reg_period [get_ports clk_reg]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -setup 150 [get_clocks clk_reg]
set_clock_uncertainty -hold 8 [get_clocks {clk clk_reg}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Test controls
if {$mode eq "func"} {
    # The scan enable is held low in functional use. Shift mode times it
    # against its scan budget.
    set_case_analysis 0 [get_ports scan_en]
    # test_mode only steers the reset bypass for the tester and is tied low in
    # functional use, so the bypass is not timed at speed.
    set_case_analysis 0 [get_ports test_mode]
} else {
    # scan_en stays free in shift mode, so its paths to the scan flops, the
    # clock gates' test enables and the macro enables are timed for setup and
    # hold, and the gates pass the clock to their registers.
    # The tester drives the resets directly through the bypass while shifting.
    set_case_analysis 1 [get_ports test_mode]
    # The scan protocol holds both resets inactive for the whole shift, so no
    # reset path is timed in this mode. Resets are applied between loads.
    set_case_analysis 1 [get_ports {rst_n rst_reg_n}]
}

# Drivers, loads and variation
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The macros have a typical view only, so they carry twice the variation.
foreach macro {fakeram_256x64 fakeram7_256x32} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# Port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set at_clk [at_mean_arrival clk]
set at_reg [at_mean_arrival clk_reg]

proc port_budget {reference patterns input_max output_max} {
    set inputs {}
    set outputs {}
    foreach port [get_ports $patterns] {
        if {[get_property $port direction] eq "input"} {
            lappend inputs $port
        } else {
            lappend outputs $port
        }
    }
    if {[llength $inputs]} {
        set_input_delay {*}$reference -max $input_max $inputs
        set_input_delay {*}$reference -min 0 $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$reference -max $output_max $outputs
        set_output_delay {*}$reference -min 0 $outputs
    }
}

# Chain 7 is the only one on clk_reg
set core_scan {scan_en}
for {set chain 0} {$chain < 7} {incr chain} {
    lappend core_scan scan_in\[$chain\] scan_out\[$chain\]
}
set register_scan {scan_in[7] scan_out[7]}

if {$mode eq "func"} {
    port_budget $at_clk {itlb_* dtlb_*} 400 450
    port_budget $at_clk {ptw_* gpt_*} 500 500
    port_budget $at_clk {inv_*} 550 500
    port_budget $at_reg {reg_*} 2000 2000
    set scan_budget [expr {0.4 * $clk_period}]
    port_budget $at_clk $core_scan $scan_budget $scan_budget
    set scan_budget [expr {0.4 * $reg_period}]
    port_budget $at_reg $register_scan $scan_budget $scan_budget
} else {
    set shift_budget [expr {0.4 * $clk_period}]
    port_budget $at_clk [concat {itlb_* dtlb_* ptw_* gpt_* inv_* rst_n test_mode} $core_scan] $shift_budget $shift_budget
    port_budget $at_reg [concat {reg_* rst_reg_n} $register_scan] $shift_budget $shift_budget
}

# Crossings
#
# The register bridge moves a four-phase handshake through two-flop
# synchronizers and holds address and data stable around it, so every path
# between the two clocks is bounded by one core period with latency ignored.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to [get_clocks clk_reg]
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk_reg] -to [get_clocks clk]
# The two clocks have no phase relation, so hold between them is meaningless.
set_false_path -hold -from [get_clocks clk] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk]

if {$mode eq "func"} {
    # Both resets are asynchronous and enter through their reset synchronizers,
    # so their paths are bounded by one core period instead of a budget.
    set_max_delay -ignore_clock_latency $clk_period -from [get_ports {rst_n rst_reg_n}]
    # An asynchronous assertion has no hold relation to either clock.
    set_false_path -hold -from [get_ports {rst_n rst_reg_n}]
}
