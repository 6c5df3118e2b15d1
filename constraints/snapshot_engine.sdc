# ============================================================================
# snapshot_engine.sdc
# Snapshot engine constraints, scan enable left free
# ============================================================================

# Times in ps, loads in fF. The flow reads this file as it stands, with
# scan_en free. func.sdc and shift.sdc set sdc_mode and source it.
if {![info exists sdc_mode]} {
    set sdc_mode flow
}

# ============================================================================
# Clocks
# ============================================================================

# ----------------------------------------------------------------------------
# clk
# ----------------------------------------------------------------------------

set core_period [expr {$sdc_mode eq "shift" ? 10000 : 1250}]
create_clock -name clk -period $core_period [get_ports clk]

# ----------------------------------------------------------------------------
# axi_clk
# ----------------------------------------------------------------------------

set axi_gate_output [get_pins u_axi_clock_gate.u_cell/GCLK]
if {$sdc_mode eq "shift"} {
    # The clock gate's test enable is 1 in shift, so axi_clk is clk itself.
    create_generated_clock -name axi_clk -source [get_ports clk] -divide_by 1 $axi_gate_output
} else {
    # axi_clk_en is high in every other core cycle and the gate passes only
    # the high phase of clk, so axi_clk is high for 625 ps of each 2.5 ns.
    create_generated_clock -name axi_clk -source [get_ports clk] -edges {1 2 5} $axi_gate_output
}

# ----------------------------------------------------------------------------
# Uncertainty
# ----------------------------------------------------------------------------

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ============================================================================
# Mode
# ============================================================================

if {$sdc_mode eq "func"} {
    # Functional mode: the controller holds scan_en low.
    set_case_analysis 0 [get_ports scan_en]
} elseif {$sdc_mode eq "shift"} {
    # Shift mode: every scan flop takes SI and every clock gate is open.
    set_case_analysis 1 [get_ports scan_en]
}

# ============================================================================
# Drivers and loads
# ============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# ============================================================================
# Derates
# ============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The memory macros have a typical view only, so they carry twice the derate.
set memory_cells [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $memory_cells
set_timing_derate -late  1.10 -cell_delay $memory_cells

# ============================================================================
# Interfaces
# ============================================================================

# Budgets count from the mean clock arrival at the port registers. Before
# the clock tree is built, at_mean_arrival gives the bare clock.
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival clk]
set axi_reference  [at_mean_arrival axi_clk]

proc port_budget {direction reference budget ports} {
    if {$::sdc_mode eq "shift"} {
        set budget 4000
    }
    if {$direction eq "in"} {
        set_input_delay  {*}$reference -max $budget $ports
        set_input_delay  {*}$reference -min 0       $ports
    } else {
        set_output_delay {*}$reference -max $budget $ports
        set_output_delay {*}$reference -min 0       $ports
    }
}

# ----------------------------------------------------------------------------
# Host write, host read and response
# ----------------------------------------------------------------------------

port_budget in  $core_reference 560 [get_ports {hw_valid hw_data[*] hr_valid hr_data[*] rsp_ready}]
port_budget out $core_reference 560 [get_ports {hw_ready hr_ready rsp_valid rsp_data[*]}]

# ----------------------------------------------------------------------------
# Destage command and completion
# ----------------------------------------------------------------------------

port_budget in  $core_reference 680 [get_ports {dst_ready cpl_valid cpl_data[*]}]
port_budget out $core_reference 680 [get_ports {dst_valid dst_data[*] cpl_ready}]

# ----------------------------------------------------------------------------
# Pass-through
# ----------------------------------------------------------------------------

port_budget in  $core_reference 500 [get_ports {dma_in_valid dma_in_data[*]}]
port_budget out $core_reference 500 [get_ports {dma_out_valid dma_out_data[*]}]

# ----------------------------------------------------------------------------
# AXI4-Lite
# ----------------------------------------------------------------------------

port_budget in  $axi_reference 1250 [get_ports {axil_awvalid axil_awaddr[*] axil_wvalid axil_wdata[*] axil_wstrb[*] axil_bready axil_arvalid axil_araddr[*] axil_rready}]
port_budget out $axi_reference 1250 [get_ports {axil_awready axil_wready axil_bvalid axil_bresp[*] axil_arready axil_rvalid axil_rdata[*] axil_rresp[*] axil_irq}]

# ----------------------------------------------------------------------------
# Clock enable and scan
# ----------------------------------------------------------------------------

port_budget in  $core_reference 560 [get_ports {axi_clk_en scan_in[*]}]
port_budget out $core_reference 560 [get_ports {scan_out[*]}]

# scan_en changes only between shift and capture, which sign-off times at
# the shift period. The flow times it at the core period and gives it the
# whole cycle, so the placer does not chase its tree to every scan flop.
if {$sdc_mode eq "flow"} {
    port_budget in $core_reference 0 [get_ports scan_en]
} else {
    port_budget in $core_reference 560 [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------

set reset_ports [get_ports {rst_n axil_rst_n dma_rst_n}]

# The resets are asynchronous and each is synchronized in its own domain,
# so they carry a plain bound from the pin instead of a clocked budget.
set_max_delay 1250 -ignore_clock_latency -from $reset_ports

# The pins are asynchronous to every clock, so no hold check applies at the
# first synchronizer stage.
set_false_path -hold -from $reset_ports
