# CLOCKS
# The tester drives every clock at the 20 MHz shift rate.
create_clock -name CLK -period 50.0 [get_ports CLK]
create_clock -name LCLK -period 50.0 [get_ports LCLK]
create_clock -name SCK -period 50.0 [get_ports SCK]

# SCLKO is CLK forwarded through the output stage and its pad.
create_generated_clock -name SCLKO -source [get_ports CLK] -divide_by 1 [get_ports SCLKO]

set_clock_uncertainty -setup 0.35 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# Scan shift: test mode on, synchronizers bypassed, clock gates forced open.
set_case_analysis 1 [get_ports TEST]
# Scan shift: every scan flop takes its scan input.
set_case_analysis 1 [get_ports SCAN_EN]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# ELECTRICAL
set_max_fanout 8 [current_design]
set_input_transition 1.0 [all_inputs]

# SCAN INPUTS
# Scan input n enters on LD[n]. The tester gets 20 ns of the 50 ns period for
# its drive and the board, which leaves the pad and the first flop about
# 30 ns, and holds each bit 2 ns past the edge, which covers the pad's own
# spread between corners. The other inputs keep the same window so that no
# path is left without a budget.
set_input_delay -clock LCLK -max 20.0 [get_ports {LD[*] LSPE LJ1}]
set_input_delay -clock LCLK -min 2.0 [get_ports {LD[*] LSPE LJ1}]
set_input_delay -clock SCK -max 20.0 [get_ports {SCSN SMOSI}]
set_input_delay -clock SCK -min 2.0 [get_ports {SCSN SMOSI}]

# Chain n runs on CLK, LCLK or SCK, which the tester drives in phase, so
# LD[n] is timed against each of them.
set_input_delay -clock CLK -max 20.0 -add_delay [get_ports {LD[*]}]
set_input_delay -clock CLK -min 2.0 -add_delay [get_ports {LD[*]}]
set_input_delay -clock SCK -max 20.0 -add_delay [get_ports {LD[*]}]
set_input_delay -clock SCK -min 2.0 -add_delay [get_ports {LD[*]}]

# SCAN OUTPUTS
# The board loads every system bus pin and SCLKO with 10 pF.
set_load 10.0 [get_ports {SD[*] SGRP[*] SVAL SCLKO}]
# INTN and SMISO drive board traces of the same kind.
set_load 10.0 [get_ports {INTN SMISO}]

# Scan output n leaves on SD[n] and is strobed against SCLKO. The output pad
# takes up to 4.4 ns into 10 pF and the fixed output delay about 2.6 ns at
# slow, so 20 ns for the tester still leaves half the period. The -2 ns hold
# window lets the tester strobe at the edge.
set_output_delay -clock SCLKO -max 20.0 [get_ports {SD[*] SGRP[*] SVAL}]
set_output_delay -clock SCLKO -min -2.0 [get_ports {SD[*] SGRP[*] SVAL}]
set_output_delay -clock SCK -max 20.0 [get_ports SMISO]
set_output_delay -clock SCK -min -2.0 [get_ports SMISO]

# STATIC AND ASYNCHRONOUS PORTS
# In test mode RSTN resets every flop directly. One shift period bounds its tree.
set_max_delay 50.0 -from [get_ports RSTN]
# RSTN has no clock, so there is no hold relation to check.
set_false_path -hold -from [get_ports RSTN]

# INTN is not observed during shift. One shift period bounds its path.
set_max_delay 50.0 -to [get_ports INTN]
# INTN has no clock at the tester, so there is no hold relation to check.
set_false_path -hold -to [get_ports INTN]

# CLOCK CROSSINGS
# Each chain holds one clock domain, so no shift path crosses between CLK,
# LCLK and SCK. The functional crossings that remain are not used while
# SCAN_EN is high, and are bounded by one shift period without clock latency
# and without a hold relation, since the three trees are not balanced.
# Functional crossing from LCLK to CLK, not used while SCAN_EN is high.
set_max_delay 50.0 -ignore_clock_latency -from [get_clocks LCLK] -to [get_clocks CLK]
# Functional crossing, unused in shift: no hold relation.
set_false_path -hold -from [get_clocks LCLK] -to [get_clocks CLK]

# Functional crossing from CLK to LCLK, not used while SCAN_EN is high.
set_max_delay 50.0 -ignore_clock_latency -from [get_clocks CLK] -to [get_clocks LCLK]
# Functional crossing, unused in shift: no hold relation.
set_false_path -hold -from [get_clocks CLK] -to [get_clocks LCLK]

# Functional crossing from SCK to CLK, not used while SCAN_EN is high.
set_max_delay 50.0 -ignore_clock_latency -from [get_clocks SCK] -to [get_clocks CLK]
# Functional crossing, unused in shift: no hold relation.
set_false_path -hold -from [get_clocks SCK] -to [get_clocks CLK]

# Functional crossing from CLK to SCK, not used while SCAN_EN is high.
set_max_delay 50.0 -ignore_clock_latency -from [get_clocks CLK] -to [get_clocks SCK]
# Functional crossing, unused in shift: no hold relation.
set_false_path -hold -from [get_clocks CLK] -to [get_clocks SCK]
