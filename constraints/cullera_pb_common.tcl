# interfaces
set write_inputs [get_ports {wr_valid wr_data[*] wr_sop wr_eop wr_bytes[*] wr_copies[*]}]
set write_outputs [get_ports wr_ready]
set read_inputs [get_ports rd_ready]
set read_outputs [get_ports {rd_valid rd_data[*] rd_sop rd_eop rd_bytes[*]}]
set request_inputs [get_ports {rq_valid rq_head[*]}]
set request_outputs [get_ports rq_ready]
set command_inputs [get_ports {cmd_valid cmd_data[*]}]
set command_outputs [get_ports cmd_ready]
set head_inputs [get_ports hd_ready]
set head_outputs [get_ports {hd_valid hd_data[*]}]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr irq}]
set reset_inputs [get_ports {rst_n apb_rst_n}]
set test_inputs [get_ports {scan_en scan_in[*] test_mode}]
set test_outputs [get_ports {scan_out[*]}]

# Drivers and loads at the pins. The hand-off timing views are written without drivers,
# because a driver's delay would enter every arc of the view and the chip times its own.
if {![info exists ::timing_view]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk apb_clk}]
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
}
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the SRAMs have a typical view only
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64 */fakeram7_64x256}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

proc set_port_budget {direction arrival ports max} {
  set_${direction}_delay {*}$arrival -max $max $ports
  set_${direction}_delay {*}$arrival -min 0 $ports
}
