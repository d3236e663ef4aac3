# Bad input for the flat timing check: the functional constraints with lane 1's
# clock gate held closed, so that no rising edge reaches the registers behind it
source constraints/pcs_port_func.sdc
set_case_analysis 0 [get_pins {g_lane\[1\].u_clock_gate/u_icg/ENA}]
