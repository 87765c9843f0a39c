# Davangere-MAP functional mode

# Clocks
create_clock -name clk_otn -period 916 [get_ports clk_otn]
create_clock -name clk_rx0 -period 2034 [get_ports clk_rx0]
create_clock -name clk_rx1 -period 2034 [get_ports clk_rx1]
create_clock -name clk_rx2 -period 2034 [get_ports clk_rx2]
create_clock -name clk_rx3 -period 2034 [get_ports clk_rx3]
create_clock -name clk_cfg -period 10000 [get_ports clk_cfg]

# Limit the slew of every clock network to 80 ps at each corner
# The specification derives the limit in its clock tree section, from the slew tables of the
# buffers and clock gates at SS and the flip-flops' characterized clock slews.
set_max_transition -clock_path 80 [all_clocks]

# Propagate the clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Setup uncertainty of 3% of each period, hold uncertainty 8 ps
set_clock_uncertainty -setup 27.5 [get_clocks clk_otn]
set_clock_uncertainty -setup 61 [get_clocks {clk_rx0 clk_rx1 clk_rx2 clk_rx3}]
set_clock_uncertainty -setup 300 [get_clocks clk_cfg]
set_clock_uncertainty -hold 8 [all_clocks]

# Hold scan_en and test_mode at 0
# The functional mode runs with the scan multiplexers on their data inputs, the clock gates
# on their enables and the synchronized resets free, which is what these two ports select.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Drive and load every port
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [concat [all_inputs] [all_outputs]]

# Time the ports from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

# North: SerDes data and loss of signal, each on its own lane clock
foreach lane {0 1 2 3} {
  set outside [at_mean_arrival clk_rx$lane]
  set north_inputs [get_ports [list rx${lane}_data* rx${lane}_los]]
  set_input_delay {*}$outside -max 810 $north_inputs
  set_input_delay {*}$outside -min 50 $north_inputs
}

# South: ODU4 multiplexer
set outside [at_mean_arrival clk_otn]
set south_inputs [get_ports {otn_frame otn_grant}]
set_input_delay {*}$outside -max 460 $south_inputs
set_input_delay {*}$outside -min 0 $south_inputs
set south_outputs [get_ports {otn_data* otn_lane* otn_valid}]
set_output_delay {*}$outside -max 410 $south_outputs
set_output_delay {*}$outside -min 0 $south_outputs

# West: register port
set outside [at_mean_arrival clk_cfg]
set west_inputs [get_ports {cfg_req cfg_write cfg_addr* cfg_wdata*}]
set_input_delay {*}$outside -max 5000 $west_inputs
set_input_delay {*}$outside -min 0 $west_inputs
set west_outputs [get_ports {cfg_rdata* cfg_ack}]
set_output_delay {*}$outside -max 5000 $west_outputs
set_output_delay {*}$outside -min 0 $west_outputs

# West: scan chains, once they are stitched
# Scan insertion connects scan_in and scan_out after the first placement, and until then the
# outputs are tied low and the inputs drive nothing, so there is nothing to time. Chains 0 to
# 3 hold the clk_rx logic of lanes 0 to 3, chains 4 to 7 the clk_otn logic of lanes 0 to 3,
# chain 8 the shared clk_otn logic and chain 9 the clk_cfg logic.
set chain_clocks {clk_rx0 clk_rx1 clk_rx2 clk_rx3 clk_otn clk_otn clk_otn clk_otn clk_otn clk_cfg}
set stitched [llength [get_fanout -from [get_ports scan_in*] -flat -endpoints_only]]
if {$stitched} {
  for {set chain 0} {$chain < 10} {incr chain} {
    set outside [at_mean_arrival [lindex $chain_clocks $chain]]
    set scan_input [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$outside -max 3000 $scan_input
    set_input_delay {*}$outside -min 0 $scan_input
    set scan_output [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$outside -max 3000 $scan_output
    set_output_delay {*}$outside -min 0 $scan_output
  }

  # Leave the scan inputs untimed in functional mode
  # With scan_en at 0 the scan inputs reach no flip-flop. The scan outputs need no exception,
  # because test_mode at 0 holds each of them low at its gate after the last flip-flop.
  set_false_path -from [get_ports scan_in*]
}

# Derate cells and nets for on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the lane buffer macros twice as much
# fakeram7_256x34 has only a typical view, so its slow and fast corners are not modelled.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x34]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x34]

# Reset pins into their synchronizers
# Each reset pin is asynchronous and enters a reset synchronizer placed at the pin. Its
# wire to the first stage is bounded to one clk_otn period, and hold is not checked,
# because the synchronizer resolves an edge at any phase.
set reset_pins [get_ports {rst_otn_n rst_rx0_n rst_rx1_n rst_rx2_n rst_rx3_n rst_cfg_n}]
set reset_first_stages [get_pins -hierarchical -filter {full_name =~ *u_reset_*} {*stage[0]*/D}]
set_max_delay 900 -ignore_clock_latency -from $reset_pins -to $reset_first_stages
set_false_path -hold -from $reset_pins -to $reset_first_stages

# Gray pointers, toggles and status levels into their synchronizers
# These cross from another clock into the first stage of a synchronizer, where any phase is
# resolved. The bound of one clk_otn period keeps the bits of a Gray pointer or a level
# within one capture edge of each other, and hold has no meaning across unrelated clocks.
# Only the D pins are named, so that the scan path into each first stage keeps its hold check.
set data_first_stages [get_pins -hierarchical -filter {full_name =~ *u_sync_* && full_name !~ *u_reset_*} {*stage[0]*/D}]
set_max_delay 900 -ignore_clock_latency -to $data_first_stages
set_false_path -hold -to $data_first_stages

# Configuration words held in clk_cfg, captured in the lanes
# Each word is loaded at the edge that changes its request toggle and is held until the
# acknowledge returns. The lane captures it only after the toggle has passed two or three
# synchronizer stages, and the bound keeps the word's own delay well inside that time.
set config_words [get_cells -hierarchical -filter {full_name =~ *u_register_file*} {*config_data*}]
set config_copies [get_pins -hierarchical -filter {full_name =~ *u_otn_config* || full_name =~ *u_rx_config*} {*configuration*/D}]
set_max_delay 900 -ignore_clock_latency -from $config_words -to $config_copies
set_false_path -hold -from $config_words -to $config_copies

# Status addresses held in clk_cfg, captured in the lanes
# The address is loaded at the edge that changes its request toggle and is held until the
# acknowledge returns. The lane captures it only after the toggle has passed its synchronizer.
set status_addresses [get_cells -hierarchical -filter {full_name =~ *u_register_file*} {*status_address*}]
set status_selects [get_pins -hierarchical -filter {full_name =~ *u_otn_status* || full_name =~ *u_rx_status*} {*select*/D}]
set_max_delay 900 -ignore_clock_latency -from $status_addresses -to $status_selects
set_false_path -hold -from $status_addresses -to $status_selects

# Status replies held in the lanes, captured in clk_cfg
# The reply is loaded at the edge that changes the acknowledge toggle and is held until the
# next request. The register file reads it only after the acknowledge has passed two
# synchronizer stages in clk_cfg.
set status_replies [get_cells -hierarchical -filter {full_name =~ *u_otn_status* || full_name =~ *u_rx_status*} {*reply*}]
set read_data [get_pins -hierarchical -filter {full_name =~ *u_register_file*} {*cfg_rdata*/D}]
set_max_delay 900 -ignore_clock_latency -from $status_replies -to $read_data
set_false_path -hold -from $status_replies -to $read_data

# FIFO words written in clk_rx, read in clk_otn
# An entry is written at the edge that moves the write pointer past it and is not written
# again until the read pointer has come back through its synchronizer. The lane buffer
# writes an entry only once the pointer has passed three stages in clk_otn, so the entry is
# stable by then, and the bound keeps its delay well inside that time.
set fifo_entries [get_cells -hierarchical -filter {full_name =~ *u_fifo*} {*entry_word*}]
set buffer_words [get_pins -hierarchical -filter {full_name =~ *u_buffer*} {*write_data*/D}]
set_max_delay 900 -ignore_clock_latency -from $fifo_entries -to $buffer_words
set_false_path -hold -from $fifo_entries -to $buffer_words
