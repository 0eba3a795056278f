# CLOCKS
create_clock -name CLK -period 11.428 [get_ports CLK]
create_clock -name LCLK -period 12.86 [get_ports LCLK]
create_clock -name SCK -period 100.0 [get_ports SCK]

# SCLKO is CLK forwarded through the output stage and its pad. The system bus
# is timed against it at the pin.
create_generated_clock -name SCLKO -source [get_ports CLK] -divide_by 1 [get_ports SCLKO]

set_clock_uncertainty -setup 0.35 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# Functional mode: test mode and scan shift are off.
set_case_analysis 0 [get_ports TEST]
# Functional mode: scan shift is off.
set_case_analysis 0 [get_ports SCAN_EN]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# ELECTRICAL
set_max_fanout 8 [current_design]
set_input_transition 1.0 [all_inputs]

# LINE BUS
set_input_delay -clock LCLK -max 5.8 [get_ports {LD[*] LSPE LJ1}]
set_input_delay -clock LCLK -min 1.0 [get_ports {LD[*] LSPE LJ1}]

# Scan data pins keep their checks with SCAN_EN low, and the head of each
# chain takes LD[n] in whatever clock the chain runs on. That crossing is
# unused in functional mode, so it gets one CLK period without clock latency.
set_max_delay 11.428 -ignore_clock_latency -from [get_ports {LD[*]}] -to [get_pins */SCD]
# Unused scan input crossing: no hold relation.
set_false_path -hold -from [get_ports {LD[*]}] -to [get_pins */SCD]

# SYSTEM BUS
# The board loads every system bus pin and SCLKO with 10 pF.
set_load 10.0 [get_ports {SD[*] SGRP[*] SVAL SCLKO}]
# INTN and SMISO drive board traces of the same kind.
set_load 10.0 [get_ports {INTN SMISO}]
set_output_delay -clock SCLKO -max 4.6 [get_ports {SD[*] SGRP[*] SVAL}]
set_output_delay -clock SCLKO -min -1.0 [get_ports {SD[*] SGRP[*] SVAL}]

# SPI
# Mode 0: SMOSI and SCSN are sampled on the rising edge of SCK and SMISO
# changes on the falling edge, so SMISO has half a period less to its pin.
set_input_delay -clock SCK -max 40.0 [get_ports {SCSN SMOSI}]
set_input_delay -clock SCK -min 0.0 [get_ports {SCSN SMOSI}]
set_output_delay -clock SCK -max 40.0 [get_ports SMISO]
set_output_delay -clock SCK -min 0.0 [get_ports SMISO]

# The reset controller also reads SCSN in the CLK domain, through a
# synchronizer. That path gets the 40 ns SPI budget plus one CLK period.
set_max_delay 51.428 -ignore_clock_latency -from [get_ports SCSN] -to [get_clocks CLK]
# SCSN is asynchronous to CLK, so there is no hold relation to check.
set_false_path -hold -from [get_ports SCSN] -to [get_clocks CLK]

# STATIC AND ASYNCHRONOUS PORTS
# RSTN is asserted asynchronously and released through a synchronizer in each
# clock domain. One CLK period keeps its tree short enough that test mode,
# where it reaches every flop directly, releases all flops in one cycle.
set_max_delay 11.428 -from [get_ports RSTN]
# RSTN has no clock, so there is no hold relation to check.
set_false_path -hold -from [get_ports RSTN]

# INTN is a level the host samples at its own pace. One CLK period bounds the
# register-to-pad path.
set_max_delay 11.428 -to [get_ports INTN]
# INTN has no clock at the board, so there is no hold relation to check.
set_false_path -hold -to [get_ports INTN]

# CLOCK CROSSINGS
# CLK, LCLK and SCK are asynchronous. Every crossing goes through a two-flop
# synchronizer, a Gray-coded FIFO pointer or data held stable under a
# synchronized handshake, so each direction is bounded by one period of the
# faster clock (CLK) without clock latency, and has no hold relation.
# Line FIFO words, Gray write pointer and overflow flag into the CLK domain.
set_max_delay 11.428 -ignore_clock_latency -from [get_clocks LCLK] -to [get_clocks CLK]
# Line FIFO write side to read side: asynchronous, no hold relation.
set_false_path -hold -from [get_clocks LCLK] -to [get_clocks CLK]

# Gray read pointer and line reset into the LCLK domain.
set_max_delay 11.428 -ignore_clock_latency -from [get_clocks CLK] -to [get_clocks LCLK]
# Read pointer and line reset into the LCLK domain: asynchronous, no hold relation.
set_false_path -hold -from [get_clocks CLK] -to [get_clocks LCLK]

# SPI request toggles, address and write data into the CLK domain.
set_max_delay 11.428 -ignore_clock_latency -from [get_clocks SCK] -to [get_clocks CLK]
# SPI request toggles and held words into the CLK domain: asynchronous, no hold relation.
set_false_path -hold -from [get_clocks SCK] -to [get_clocks CLK]

# Read data held for the SPI shift register in the SCK domain.
set_max_delay 11.428 -ignore_clock_latency -from [get_clocks CLK] -to [get_clocks SCK]
# Read data held for the SPI domain: asynchronous, no hold relation.
set_false_path -hold -from [get_clocks CLK] -to [get_clocks SCK]
