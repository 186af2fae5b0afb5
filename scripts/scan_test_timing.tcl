# timing of the scan test's own paths on the hand-off views, at one corner

read_liberty $::env(CELL_LIB)
read_liberty -max $::env(SRAM_LIB_MAX)
read_liberty -min $::env(SRAM_LIB_MIN)
read_verilog $::env(NETLIST)
link_design bva
read_spef $::env(SPEF)
read_sdc $::env(SDC)

# scan_in to the first register of each chain, with the mode's port budget
puts "== scan_in, setup"
report_checks -from [get_ports {scan_in[*]}] -path_delay max -group_path_count 8 -endpoint_path_count 1 \
    -format end -digits 3
puts "== scan_in, hold"
report_checks -from [get_ports {scan_in[*]}] -path_delay min -group_path_count 8 -endpoint_path_count 1 \
    -format end -digits 3

# reset ports through the bypass to the clear pins (test_mode is 1 in this mode)
puts "== resets, bounded"
report_checks -from [get_ports {rst_core_n rst_link_n}] -path_delay max -format full -digits 3
puts "== resets, delay from the port"
report_checks -unconstrained -from [get_ports {rst_core_n rst_link_n}] -path_delay max -format full -digits 3

# scan_en to the scan enables, once the mode's constant is lifted
unset_case_analysis [get_ports scan_en]
puts "== scan_en, delay from the port"
report_checks -unconstrained -from [get_ports scan_en] -path_delay max -format full -digits 3
