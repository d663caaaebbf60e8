# ecc_merge functional mode with the core clock cut by 20% to 800 ps, a bad input for the flat timing check

source [file join [file dirname [info script]] .. .. constraints ecc_merge.func.sdc]

# Defining clk anew changes its period only: its uncertainty and the port delays that name it stay.
create_clock -name clk -period 800 [get_ports clk]
