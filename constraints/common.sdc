# Port groups, drive, load and margins common to every mode (ps, fF)

set stream_inputs [get_ports {pix_valid pix_first pix_tile* pix_data* luma_valid luma_first luma_tile* luma_data* out_ready}]
set stream_outputs [get_ports {pix_ready luma_ready out_valid out_last out_data*}]
set pass_inputs [get_ports {pt_in_data* pt_in_side*}]
set pass_outputs [get_ports {pt_out_data* pt_out_side*}]
set register_inputs [get_ports {reg_rst_n reg_req reg_write reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata*}]
set control_inputs [get_ports {rst_n test_mode scan_en scan_in*}]
set control_outputs [get_ports {scan_out*}]

# propagated clocks once the tree exists
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# clock margins
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# outside drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]
set_max_fanout 24 [current_design]

# One clock transition for every pin of the clock network at every corner. Clock edges are
# slowest at SS, so the tree is built to it there.
set clock_transition 60
set_max_transition -clock_path $clock_transition [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros have only a typical view, so we derate them twice as much as the cells.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# mean clock arrival for the port budgets
source /opt/signoff/sdc.tcl
