# Functional constraints with clk cut from 1000 to 600 ps, which flat timing must reject
source [file join [file dirname [info script]] .. .. constraints sju_func.sdc]

create_clock -name clk -period 600 -waveform {0 300} [get_ports clk]
