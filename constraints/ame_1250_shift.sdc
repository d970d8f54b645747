# ============================================================================
# ame_1250_shift.sdc : Moulins-AME 1.25 GHz grade, scan shift mode
# ============================================================================

# Times in ps, capacitances in fF (ASAP7 Liberty units)

# ------------------------------------------------------------------ clocks
# The tester drives both clocks from one 100 MHz source, so they rise
# together and paths between them are timed as synchronous.
create_clock -name clk  -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ------------------------------------------------------------------ variation
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The macros have a typical view only, so they carry twice the derate
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]

# ------------------------------------------------------------------ drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 3 [all_outputs]

# ------------------------------------------------------------------ port budgets
source /opt/signoff/sdc.tcl
set compute [at_mean_arrival clk]
set fabric  [at_mean_arrival hclk]

# compute domain ports, scan enable and chains 0 to 14
set compute_inputs  [get_ports {ref_valid ref_addr[*] ref_last ref_data[*] job_valid job_data[*]
                                src_valid src_last src_data[*] res_ready scan_en}]
set compute_outputs [get_ports {ref_ready job_ready src_ready res_valid res_data[*]}]
set compute_chains {}
set compute_ends   {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend compute_chains [get_ports "scan_in\[$chain\]"]
    lappend compute_ends   [get_ports "scan_out\[$chain\]"]
}
set_input_delay  {*}$compute -max 2500 [concat $compute_inputs $compute_chains]
set_input_delay  {*}$compute -min 0    [concat $compute_inputs $compute_chains]
set_output_delay {*}$compute -max 2500 [concat $compute_outputs $compute_ends]
set_output_delay {*}$compute -min 0    [concat $compute_outputs $compute_ends]

# fabric domain ports and chain 15
set fabric_inputs  [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready scan_in[15]}]
set fabric_outputs [get_ports {hreadyout hresp hrdata[*] scan_out[15]}]
set_input_delay  {*}$fabric -max 2500 $fabric_inputs
set_input_delay  {*}$fabric -min 0    $fabric_inputs
set_output_delay {*}$fabric -max 2500 $fabric_outputs
set_output_delay {*}$fabric -min 0    $fabric_outputs

# ------------------------------------------------------------------ asynchronous inputs
# Both resets are asynchronous at the pins and reach only the first stage of
# their two-stage reset synchronizers. The wire is bounded to one compute
# period, and the synchronizer makes hold meaningless.
set_max_delay 800 -ignore_clock_latency -from [get_ports {rst_n hresetn}]
set_false_path -hold -from [get_ports {rst_n hresetn}]

# ------------------------------------------------------------------ crossing
# The functional crossing between the register groups stays asynchronous,
# because the two clock trees are not balanced against each other. Each
# direction is bounded to one compute period with no hold check, as in
# functional mode. No scan chain crosses between the clocks.
set_max_delay 800 -ignore_clock_latency -from [all_registers -clock hclk] -to [all_registers -clock clk]
set_max_delay 800 -ignore_clock_latency -from [all_registers -clock clk] -to [all_registers -clock hclk]
set_false_path -hold -from [all_registers -clock hclk] -to [all_registers -clock clk]
set_false_path -hold -from [all_registers -clock clk] -to [all_registers -clock hclk]
