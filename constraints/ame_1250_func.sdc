# ============================================================================
# ame_1250_func.sdc : Moulins-AME 1.25 GHz grade, functional mode
# ============================================================================

# Times in ps, capacitances in fF (ASAP7 Liberty units)

# ------------------------------------------------------------------ clocks
create_clock -name clk  -period 800  [get_ports clk]
create_clock -name hclk -period 2000 [get_ports hclk]

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ------------------------------------------------------------------ variation
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The macros have a typical view only, so they carry twice the derate
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]

# ------------------------------------------------------------------ mode
# Functional mode holds scan_en low, so the clock gates and scan flops pass
# functional data; shift mode times the enable.
set_case_analysis 0 [get_ports scan_en]

# ------------------------------------------------------------------ drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 3 [all_outputs]

# ------------------------------------------------------------------ port budgets
source /opt/signoff/sdc.tcl
set compute [at_mean_arrival clk]
set fabric  [at_mean_arrival hclk]

# reference load
set ref_inputs  [get_ports {ref_valid ref_addr[*] ref_last ref_data[*]}]
set ref_outputs [get_ports ref_ready]
set_input_delay  {*}$compute -max 295 $ref_inputs
set_input_delay  {*}$compute -min 0   $ref_inputs
set_output_delay {*}$compute -max 295 $ref_outputs
set_output_delay {*}$compute -min 0   $ref_outputs

# job and source
set job_inputs  [get_ports {job_valid job_data[*] src_valid src_last src_data[*]}]
set job_outputs [get_ports {job_ready src_ready}]
set_input_delay  {*}$compute -max 380 $job_inputs
set_input_delay  {*}$compute -min 0   $job_inputs
set_output_delay {*}$compute -max 380 $job_outputs
set_output_delay {*}$compute -min 0   $job_outputs

# result
set res_inputs  [get_ports res_ready]
set res_outputs [get_ports {res_valid res_data[*]}]
set_input_delay  {*}$compute -max 420 $res_inputs
set_input_delay  {*}$compute -min 0   $res_inputs
set_output_delay {*}$compute -max 420 $res_outputs
set_output_delay {*}$compute -min 0   $res_outputs

# AHB-Lite register port
set bus_inputs  [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set bus_outputs [get_ports {hreadyout hresp hrdata[*]}]
set_input_delay  {*}$fabric -max 1000 $bus_inputs
set_input_delay  {*}$fabric -min 0    $bus_inputs
set_output_delay {*}$fabric -max 1000 $bus_outputs
set_output_delay {*}$fabric -min 0    $bus_outputs

# ------------------------------------------------------------------ asynchronous inputs
# Both resets are asynchronous at the pins and reach only the first stage of
# their two-stage reset synchronizers. The wire is bounded to one compute
# period, and the synchronizer makes hold meaningless.
set_max_delay 800 -ignore_clock_latency -from [get_ports {rst_n hresetn}]
set_false_path -hold -from [get_ports {rst_n hresetn}]

# ------------------------------------------------------------------ crossing
# Only the handshake's request and acknowledge cross, each into a two-stage
# synchronizer, and the held data, which is stable while the other side
# captures it. Each direction is bounded to one compute period so that skew
# between the bits stays well inside a synchronizer cycle, and no hold check
# applies between the unrelated clocks.
set_max_delay 800 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_max_delay 800 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]

# ------------------------------------------------------------------ scan ports
# The chains carry data only while scan_en is high, which this mode never
# allows, so their paths are false here; shift mode times both scan ports.
# Chains 0 to 14 shift on clk and chain 15 on hclk.
set compute_chains {}
set compute_ends   {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend compute_chains [get_ports "scan_in\[$chain\]"]
    lappend compute_ends   [get_ports "scan_out\[$chain\]"]
}
set_input_delay  {*}$compute 0 $compute_chains
set_output_delay {*}$compute 0 $compute_ends
set_input_delay  {*}$fabric  0 [get_ports {scan_in[15]}]
set_output_delay {*}$fabric  0 [get_ports {scan_out[15]}]
set_false_path -from [get_ports {scan_in[*]}]
set_false_path -to [get_ports {scan_out[*]}]
